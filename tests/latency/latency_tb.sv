// Edge latency of ingoda_chip in bist mode, timed on internal events (Icarus Verilog)
`timescale 1ns / 1ps
module latency_tb;

  localparam realtime CORE_PERIOD = 8.51;
  localparam int MAX_WIDTH = 8192;
  localparam int BIST_LIMIT = 12000;
  localparam int WAIT_LIMIT = 2000;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = 16'h0000;
  wire         in_afull;
  wire         out_clk_fwd;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;
  wire         irq;

  // In bist mode every domain runs on core_clk, so the link clocks are idle.
  ingoda_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_clk(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_afull(in_afull),
    .out_clk(1'b0),
    .out_clk_fwd(out_clk_fwd),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_pause(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_mode(1'b1),
    .scan_en(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .irq(irq)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // Cycle k is the one that follows rising edge k. Events are read at the
  // falling edge, where registers and the logic behind them have settled.
  int cycle = 0;
  always @(posedge core_clk) cycle++;

  // Events of one attempt, -1 until seen
  localparam int MAX_EVENTS = 8;
  int opening;
  int sampled;
  int taken;
  int dispatched;
  int result;
  int written;
  int lane;
  logic [3:0] seq;
  int publishes;
  int starts;
  int publish_cycle [MAX_EVENTS];
  int start_cycle [MAX_EVENTS];
  int record_words;

  task automatic clear_events();
    sampled = -1;
    taken = -1;
    dispatched = -1;
    result = -1;
    written = -1;
    lane = -1;
    publishes = 0;
    starts = 0;
    record_words = 0;
  endtask

  always @(negedge core_clk) begin
    // last word of the line end, in the receiver's capture register
    if (dut.u_core.u_in_link.word_valid && dut.u_core.u_in_link.word == 16'h8000 && sampled < 0) sampled = cycle;

    // the edge engine takes the eighth span's start
    if (dut.u_core.u_edge_engine.take_start && dut.u_core.u_edge_engine.slot_start[0] == 13'(opening)
        && taken < 0) begin
      taken = cycle;
    end

    // its eight-layer run is handed to a lane, which returns the result
    if (taken >= 0 && dispatched < 0 && dut.u_core.snap_valid != '0 && dut.u_core.snap_count == 5'd8) begin
      dispatched = cycle;
      seq = dut.u_core.snap_seq;
      for (int k = 0; k < ingoda_pkg::LANES; k++) if (dut.u_core.snap_valid[k]) lane = k;
    end
    if (lane >= 0 && result < 0 && dut.u_core.res_valid[lane] && dut.u_core.res_seq[lane] == seq) result = cycle;

    // Records published and written into the output FIFO. The line end
    // publishes the measured record as it is written.
    if (dut.u_core.record_publish && publishes < MAX_EVENTS) begin
      publish_cycle[publishes] = cycle;
      publishes++;
    end
    if (taken >= 0 && written < 0 && dut.u_core.record_write && dut.u_core.u_formatter.op_end) written = cycle;

    // first words on the pins, driven by this cycle's rising edge
    if (out_valid === 1'b1) begin
      if (record_words % 3 == 0 && starts < MAX_EVENTS) begin
        start_cycle[starts] = cycle;
        starts++;
      end
      record_words++;
    end
  end

  // Link words change on the falling edge of the host's clock, core_clk
  // here. Queued words go out back to back, as the bench's host sends them.
  localparam int MAX_WORDS = 16;
  logic [15:0] queued [MAX_WORDS];
  int queued_count = 0;

  function automatic void queue_word(logic [15:0] word);
    queued[queued_count] = word;
    queued_count++;
  endfunction

  task automatic send_queued();
    for (int i = 0; i < queued_count; i++) begin
      @(negedge core_clk);
      in_valid <= 1'b1;
      in_data <= queued[i];
    end
    @(negedge core_clk);
    in_valid <= 1'b0;
    in_data <= 16'h0000;
    queued_count = 0;
  endtask

  function automatic void queue_attribute(int object);
    logic [56:0] payload;
    payload = {3'(object), 9'(object), 4'd0, 8'(100 + 10 * object), 8'(20 * object), 8'(200 - 10 * object),
               8'(30 + object), 8'(40 + 2 * object), 1'b0};
    queue_word({1'b1, 3'd2, payload[56:45]});
    queue_word({1'b0, payload[44:30]});
    queue_word({1'b0, payload[29:15]});
    queue_word({1'b0, payload[14:0]});
  endfunction

  function automatic void queue_span(int object, int start_x, int end_x);
    logic [41:0] payload;
    payload = {9'(object), 13'(start_x), 14'(end_x), 6'd0};
    queue_word({1'b1, 3'd1, payload[41:30]});
    queue_word({1'b0, payload[29:15]});
    queue_word({1'b0, payload[14:0]});
  endfunction

  function automatic string offset(int event_cycle);
    if (event_cycle < 0) return "never";
    return $sformatf("T + %0d", event_cycle - taken);
  endfunction

  initial begin
    int cycles;
    bit complete;

    // Memory test first, as after every reset in bist mode
    #(20);
    rst_n = 1'b0;
    #(100);
    rst_n = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      $display("ERROR: memory test ended with bist_done %b and bist_fail %b", bist_done, bist_fail);
      $finish;
    end
    complete = 1;
    for (int i = 0; i < 8; i++) begin
      queue_attribute(i);
      send_queued();
    end

    // Seven layers in place, then the eighth span and the line end back to
    // back, three times at different x, as in the bench's latency run
    for (int attempt = 0; attempt < 3; attempt++) begin
      opening = 100 + 1000 * attempt;
      for (int i = 0; i < 7; i++) begin
        queue_span(i, 10 + i, MAX_WIDTH);
        send_queued();
      end
      repeat (200) @(posedge core_clk);
      clear_events();
      queue_span(7, opening, MAX_WIDTH);
      queue_word(16'h8000);
      send_queued();
      cycles = 0;
      while ((written < 0 || starts == 0 || start_cycle[starts - 1] < written) && cycles < WAIT_LIMIT) begin
        @(posedge core_clk);
        cycles++;
      end
      repeat (50) @(posedge core_clk);

      if (sampled < 0 || taken < 0 || written < 0 || publishes == 0 || starts == 0 || start_cycle[starts - 1] < written) begin
        $display("ERROR: attempt %0d at x %0d: the eight-layer record never reached the pins", attempt, opening);
        complete = 0;
        continue;
      end

      // The first record of the attempt finds the output link idle, so it
      // gives the back latency. The measured record is the last one.
      $display("attempt %0d at x %0d: take %0d cycles after the last word; snap_valid %s, res_valid %s, written %s",
               attempt, opening, taken - sampled, offset(dispatched), offset(result), offset(written));
      for (int i = 0; i < publishes && i < starts; i++) begin
        $display("  record %0d: published %s, first word %s", i, offset(publish_cycle[i]), offset(start_cycle[i]));
      end
      $display("LATENCY front %0d", taken - sampled);
      $display("LATENCY pipeline %0d", written - taken);
      $display("LATENCY back %0d", start_cycle[0] - publish_cycle[0]);
      $display("LATENCY wait %0d", start_cycle[starts - 1] - written - (start_cycle[0] - publish_cycle[0]));
      $display("LATENCY pins %0d", start_cycle[starts - 1] - sampled);
    end
    if (complete) $display("LATENCY done");
    $finish;
  end

endmodule
