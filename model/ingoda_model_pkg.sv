// Ingoda-RIP reference model: link words in, expected records and registers out
package ingoda_model_pkg;

  localparam int OBJECTS = 512;
  localparam int GROUPS = 16;
  localparam int MAX_DEPTH = 4;
  localparam int MAX_LAYERS = 16;
  localparam int MAX_WIDTH = 8192;

  // register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_PAGE_WIDTH = 'h02;
  localparam int REG_STATUS = 'h03;
  localparam int REG_IRQ_ENABLE = 'h04;
  localparam int REG_BIST_STATUS = 'h05;
  localparam int REG_LINE_COUNT = 'h06;
  localparam int REG_LINE_TARGET = 'h07;
  localparam int REG_REVISION = 'h08;

  // STATUS bits
  localparam int BIT_OBJECT_OVERFLOW = 0;
  localparam int BIT_SPAN_ORDER = 1;
  localparam int BIT_SPAN_EMPTY = 2;
  localparam int BIT_SPAN_WIDTH = 3;
  localparam int BIT_FIFO_OVERFLOW = 4;
  localparam int BIT_FRAMING = 5;
  localparam int BIT_GROUP_DEPTH = 6;
  localparam int BIT_PACKET_TYPE = 7;
  localparam int BIT_LINE_TARGET = 8;

  typedef struct {
    bit [7:0] c;
    bit [7:0] m;
    bit [7:0] y;
    bit [7:0] k;
    bit [7:0] alpha;
    bit [2:0] tag;
    int group;
  } attribute_t;

  typedef struct {
    int object;
    int start_x;
    int end_x;
  } span_t;

  typedef struct {
    int length;
    bit [2:0] tag;
    bit [31:0] cmyk;
    int runs;
    int x;
    int line;
  } record_t;

  function automatic bit [47:0] record_bits(record_t r);
    return {13'(r.length - 1), r.tag, r.cmyk};
  endfunction

  function automatic string record_text(bit [47:0] bits);
    return $sformatf("len %0d tag %0d cmyk %08h", int'(bits[47:35]) + 1, bits[34:32], bits[31:0]);
  endfunction

  // Packet words
  function automatic int packet_words(int packet_type);
    case (packet_type)
      0: return 1;
      1: return 3;
      2: return 4;
      3: return 2;
      default: return 1;
    endcase
  endfunction

  // The payload is given right-aligned in 57 bits, as P[15n-4:0].
  function automatic void encode(int packet_type, bit [56:0] payload, ref bit [15:0] words[$]);
    int count = packet_words(packet_type);
    int top = 15 * count - 4;
    words.push_back({1'b1, 3'(packet_type), 12'(payload >> (top - 11))});
    for (int i = 1; i < count; i++) begin
      words.push_back({1'b0, 15'(payload >> (top - 11 - 15 * i))});
    end
  endfunction

  function automatic void encode_span(int object, int start_x, int end_x, ref bit [15:0] words[$]);
    bit [56:0] payload = {15'd0, 9'(object), 13'(start_x), 14'(end_x), 6'd0};
    encode(1, payload, words);
  endfunction

  function automatic void encode_line_end(ref bit [15:0] words[$]);
    encode(0, 57'd0, words);
  endfunction

  function automatic void encode_attribute(int object, attribute_t a, ref bit [15:0] words[$]);
    bit [56:0] payload = {a.tag, 9'(object), 4'(a.group), a.alpha, a.c, a.m, a.y, a.k, 1'b0};
    encode(2, payload, words);
  endfunction

  function automatic void encode_group(int index, int parent, int opacity, ref bit [15:0] words[$]);
    bit [56:0] payload = {30'd0, 4'(index), 4'(parent), 8'(opacity), 11'd0};
    encode(3, payload, words);
  endfunction

  function automatic void encode_reserved(int packet_type, ref bit [15:0] words[$]);
    encode(packet_type, 57'd0, words);
  endfunction

  // Compositing arithmetic
  function automatic int blend(int acc, int weight, int term);
    int result = ((255 - weight) * acc + term + 255) >> 8;
    return result > 255 ? 255 : result;
  endfunction

  class ingoda_model;

    int lanes;
    int revision;

    // registers
    int page_width;
    bit [2:0] control;
    bit [8:0] status;
    bit [15:0] irq_enable;
    int line_count;
    bit [15:0] bist_status;

    // line-target compare, release 1.1
    bit [15:0] line_target;
    bit target_armed;

    // tables
    attribute_t attribute[OBJECTS];
    int path[OBJECTS][$];
    bit attribute_written[OBJECTS];
    int parent[GROUPS];
    int opacity[GROUPS];
    bit group_written[GROUPS];

    // receiver
    bit [15:0] packet[$];
    int packet_length;

    // scanline in progress
    span_t spans[$];
    int last_start;
    bit line_started;
    int line_width;
    int line_number;

    record_t expected[$];
    int undefined_uses = 0;

    // Revision 0 is release 1.0 and 1 adds the line-target compare.
    function new(int lanes, int revision = 0);
      this.lanes = lanes;
      this.revision = revision;
      reset_chip();
    endfunction

    // Resets
    function void reset_receiver();
      packet.delete();
      packet_length = 0;
    endfunction

    function void reset_core();
      reset_receiver();
      for (int i = 0; i < OBJECTS; i++) begin
        attribute_written[i] = 0;
        path[i].delete();
      end
      for (int g = 0; g < GROUPS; g++) begin
        parent[g] = 0;
        opacity[g] = 0;
        group_written[g] = 0;
      end
      spans.delete();
      last_start = -1;
      line_started = 0;
      line_count = 0;
    endfunction

    function void reset_chip();
      reset_core();
      page_width = MAX_WIDTH;
      control = 0;
      status = 0;
      irq_enable = 0;
      bist_status = 0;
      line_target = 0;
      target_armed = 0;
      line_number = 0;
      expected.delete();
    endfunction

    // Registers
    function bit [15:0] read_register(int address);
      case (address)
        REG_ID: return 16'h1D00 + 16'(lanes);
        REG_CONTROL: return {13'd0, control};
        REG_PAGE_WIDTH: return 16'(page_width);
        REG_STATUS: return {7'd0, status};
        REG_IRQ_ENABLE: return irq_enable;
        REG_BIST_STATUS: return bist_status;
        REG_LINE_COUNT: return 16'(line_count);
        REG_LINE_TARGET: return revision >= 1 ? line_target : 16'h0000;
        REG_REVISION: return 16'(revision);
        default: return 16'h0000;
      endcase
    endfunction

    function void write_register(int address, bit [15:0] data);
      case (address)
        REG_CONTROL: control = data[2:0];
        REG_PAGE_WIDTH: if (data >= 1 && data <= MAX_WIDTH) page_width = data;
        REG_STATUS: status &= ~data[8:0];
        REG_IRQ_ENABLE: irq_enable = revision >= 1 ? data & 16'h01FF : data;
        REG_LINE_TARGET: if (revision >= 1) write_line_target(data);
        default: ;
      endcase
    endfunction

    function bit irq();
      return |(status & irq_enable[8:0]);
    endfunction

    // The compare sees the count at the end of the write's cycle, which is 0
    // while CONTROL holds the core in reset.
    function void write_line_target(bit [15:0] data);
      int count = control[1] ? 0 : line_count;
      line_target = data;
      target_armed = 1;
      if (count == line_target) begin
        status[BIT_LINE_TARGET] = 1;
        target_armed = 0;
      end
    endfunction

    function void line_increment();
      line_count = (line_count + 1) % 65536;
      if (target_armed && line_count == line_target) begin
        status[BIT_LINE_TARGET] = 1;
        target_armed = 0;
      end
    endfunction

    // Receiver framing
    function void word(bit [15:0] w);
      if (w[15]) begin
        if (packet.size() != 0) status[BIT_FRAMING] = 1;
        packet.delete();
        packet.push_back(w);
        packet_length = packet_words(w[14:12]);
      end else if (packet.size() == 0) begin
        status[BIT_FRAMING] = 1;
        return;
      end else begin
        packet.push_back(w);
      end
      if (packet.size() == packet_length) begin
        decode();
        packet.delete();
      end
    endfunction

    function void decode();
      int packet_type = packet[0][14:12];
      bit [56:0] payload = 57'(packet[0][11:0]);
      for (int i = 1; i < packet.size(); i++) payload = (payload << 15) | 57'(packet[i][14:0]);
      case (packet_type)
        0: line_end();
        1: span(int'(payload[41:33]), int'(payload[32:20]), int'(payload[19:6]));
        2: attribute_packet(payload);
        3: group_packet(int'(payload[26:23]), int'(payload[22:19]), int'(payload[18:11]));
        default: status[BIT_PACKET_TYPE] = 1;
      endcase
    endfunction

    function void start_line();
      if (!line_started) begin
        line_started = 1;
        line_width = page_width;
      end
    endfunction

    function void span(int object, int start_x, int end_x);
      int covering = 0;
      start_line();
      foreach (spans[i]) if (spans[i].end_x > start_x) covering++;
      if (end_x <= start_x) status[BIT_SPAN_EMPTY] = 1;
      else if (end_x > line_width) status[BIT_SPAN_WIDTH] = 1;
      else if (start_x < last_start) status[BIT_SPAN_ORDER] = 1;
      else begin
        last_start = start_x;
        if (covering >= MAX_LAYERS) status[BIT_OBJECT_OVERFLOW] = 1;
        else begin
          span_t s;
          s.object = object;
          s.start_x = start_x;
          s.end_x = end_x;
          spans.push_back(s);
        end
      end
    endfunction

    // An attribute or group packet closes a scanline that has accepted spans.
    function void band_start();
      if (spans.size() != 0) begin
        status[BIT_FRAMING] = 1;
        line_end();
      end
    endfunction

    function void attribute_packet(bit [56:0] payload);
      int object = int'(payload[53:45]);
      int group;
      band_start();
      attribute[object].tag = payload[56:54];
      attribute[object].group = int'(payload[44:41]);
      attribute[object].alpha = payload[40:33];
      attribute[object].c = payload[32:25];
      attribute[object].m = payload[24:17];
      attribute[object].y = payload[16:9];
      attribute[object].k = payload[8:1];
      attribute_written[object] = 1;
      path[object].delete();
      group = attribute[object].group;
      for (int depth = 0; group != 0 && depth < GROUPS; depth++) begin
        path[object].push_front(group);
        group = parent[group];
      end
      if (path[object].size() > MAX_DEPTH) begin
        status[BIT_GROUP_DEPTH] = 1;
        while (path[object].size() > MAX_DEPTH) void'(path[object].pop_front());
      end
    endfunction

    function void group_packet(int index, int parent_index, int group_opacity);
      band_start();
      parent[index] = parent_index;
      opacity[index] = group_opacity;
      group_written[index] = 1;
    endfunction

    // Compositing of one run
    function void composite(int objects[$], output bit [31:0] cmyk, output bit [2:0] tag);
      int colour[MAX_DEPTH + 1][4];
      int alpha[MAX_DEPTH + 1];
      int open[$];
      for (int level = 0; level <= MAX_DEPTH; level++) begin
        alpha[level] = 0;
        for (int c = 0; c < 4; c++) colour[level][c] = 0;
      end
      tag = 0;

      foreach (objects[i]) begin
        int object = objects[i];
        int source[4];
        int common = 0;
        int level;
        int a;
        if (!attribute_written[object]) undefined_uses++;
        while (common < open.size() && common < path[object].size() && open[common] == path[object][common]) common++;
        while (open.size() > common) close_level(colour, alpha, open);
        while (open.size() < path[object].size()) begin
          open.push_back(path[object][open.size()]);
          if (!group_written[open[open.size() - 1]]) undefined_uses++;
          level = open.size();
          alpha[level] = 0;
          for (int c = 0; c < 4; c++) colour[level][c] = 0;
        end

        level = open.size();
        a = attribute[object].alpha;
        source = '{attribute[object].c, attribute[object].m, attribute[object].y, attribute[object].k};
        for (int c = 0; c < 4; c++) colour[level][c] = blend(colour[level][c], a, a * source[c]);
        if (level >= 1) alpha[level] = blend(alpha[level], a, a * 255);
        tag = attribute[object].tag;
      end

      while (open.size() > 0) close_level(colour, alpha, open);
      cmyk = {8'(colour[0][0]), 8'(colour[0][1]), 8'(colour[0][2]), 8'(colour[0][3])};
    endfunction

    function void close_level(ref int colour[MAX_DEPTH + 1][4], ref int alpha[MAX_DEPTH + 1], ref int open[$]);
      int level = open.size();
      int g = opacity[open[level - 1]];
      int x = (g * alpha[level] + 255) >> 8;
      for (int c = 0; c < 4; c++) colour[level - 1][c] = blend(colour[level - 1][c], x, g * colour[level][c]);
      if (level - 1 >= 1) alpha[level - 1] = blend(alpha[level - 1], x, x * 255);
      void'(open.pop_back());
    endfunction

    // Runs of one scanline, merged into records
    function void line_end();
      int bounds[$];
      record_t line[$];
      start_line();
      bounds.push_back(0);
      bounds.push_back(line_width);
      foreach (spans[i]) begin
        bounds.push_back(spans[i].start_x);
        bounds.push_back(spans[i].end_x);
      end
      bounds = bounds.unique();
      bounds.sort();

      for (int i = 0; i + 1 < bounds.size(); i++) begin
        int from = bounds[i];
        int to = bounds[i + 1];
        int objects[$];
        int last = line.size() - 1;
        record_t r;
        foreach (spans[j]) if (spans[j].start_x <= from && spans[j].end_x > from) objects.push_back(spans[j].object);
        objects.sort();
        composite(objects, r.cmyk, r.tag);
        if (last >= 0 && line[last].cmyk == r.cmyk && line[last].tag == r.tag) begin
          line[last].length += to - from;
          line[last].runs++;
        end else begin
          r.length = to - from;
          r.runs = 1;
          r.x = from;
          r.line = line_number;
          line.push_back(r);
        end
      end

      foreach (line[i]) expected.push_back(line[i]);
      line_increment();
      line_number++;
      spans.delete();
      last_start = -1;
      line_started = 0;
    endfunction

  endclass

endpackage
