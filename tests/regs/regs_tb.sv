// Unit testbench of regs, release 1.1 line-target compare
`timescale 1ns / 1ps
module regs_tb;
  import ingoda_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int WRAP = 65536;
  localparam int WRITE_EDGES = 4;
  localparam int READ_LIMIT = 20;
  localparam int IRQ_REPORTS = 3;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_PAGE_WIDTH = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h05;
  localparam logic [6:0] ADDR_LINE_COUNT = 7'h06;
  localparam logic [6:0] ADDR_LINE_TARGET = 7'h07;
  localparam logic [6:0] ADDR_REVISION = 7'h08;
  localparam logic [6:0] ADDR_UNUSED = 7'h09;

  localparam logic [15:0] CHIP_ID = 16'h1D00 + 16'(LANES);
  localparam logic [15:0] LINE_BIT = 16'h0100;

  // Pins
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              spi_read_request = 1'b0;
  logic [6:0]        spi_read_address = '0;
  wire               spi_read_ack;
  wire  [15:0]       spi_read_data;
  logic              spi_write_toggle = 1'b0;
  logic [6:0]        spi_write_address = '0;
  logic [15:0]       spi_write_data = '0;
  logic [7:0]        status_event = '0;
  logic              line_done = 1'b0;
  logic [MACROS-1:0] bist_result = MACROS'(8'hA5);
  logic              bist_done = 1'b1;
  logic              bist_fail = 1'b1;
  wire  [13:0]       page_width;
  wire               input_soft_reset;
  wire               core_soft_reset;
  wire               output_soft_reset;
  wire               irq;

  regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .spi_read_request(spi_read_request),
    .spi_read_address(spi_read_address),
    .spi_read_ack(spi_read_ack),
    .spi_read_data(spi_read_data),
    .spi_write_toggle(spi_write_toggle),
    .spi_write_address(spi_write_address),
    .spi_write_data(spi_write_data),
    .status_event(status_event),
    .line_done(line_done),
    .bist_result(bist_result),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .page_width(page_width),
    .input_soft_reset(input_soft_reset),
    .core_soft_reset(core_soft_reset),
    .output_soft_reset(output_soft_reset),
    .irq(irq)
  );

  always #(PERIOD / 2) clk = !clk;

  // Reference model of STATUS, IRQ_ENABLE, LINE_COUNT and the compare
  int          write_latency = WRITE_EDGES;
  int unsigned edge_count = 0;
  int unsigned write_due = 0;
  logic [6:0]  pending_address = '0;
  logic [15:0] pending_data = '0;
  logic [15:0] model_count = '0;
  logic [15:0] model_target = '0;
  logic        model_armed = 1'b0;
  logic [8:0]  model_status = '0;
  logic [8:0]  model_enable = '0;
  logic        model_irq = 1'b0;

  logic        landing;
  logic        increment;
  logic [15:0] count_next;
  logic [8:0]  status_next;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n) begin
      landing = write_due == edge_count;
      increment = core_rst_n && line_done;
      count_next = core_rst_n ? model_count + 16'(increment) : 16'd0;
      model_irq = |(model_status & model_enable);

      status_next = model_status | {1'b0, status_event};
      if (landing && pending_address == ADDR_STATUS) begin
        status_next = (model_status & ~pending_data[8:0]) | {1'b0, status_event};
      end

      if (landing && pending_address == ADDR_LINE_TARGET) begin
        model_target = pending_data;
        model_armed = pending_data != count_next;
        if (pending_data == count_next) begin
          status_next[8] = 1'b1;
        end
      end else if (model_armed && increment && count_next == model_target) begin
        model_armed = 1'b0;
        status_next[8] = 1'b1;
      end

      if (landing && pending_address == ADDR_IRQ_ENABLE) begin
        model_enable = pending_data[8:0];
      end

      if (landing) begin
        write_due = 0;
      end
      model_status = status_next;
      model_count = count_next;
    end
  end

  always @(negedge rst_n) begin
    write_due = 0;
    model_target = '0;
    model_armed = 1'b0;
    model_status = '0;
    model_enable = '0;
    model_irq = 1'b0;
  end

  always @(negedge core_rst_n) begin
    model_count = '0;
  end

  // Bookkeeping
  string check_name;
  int    check_errors = 0;
  int    checks = 0;
  int    failures = 0;
  int    irq_errors = 0;
  int    irq_errors_start = 0;
  int    irq_reported = 0;
  bit    irq_seen = 1'b0;
  bit    monitor_on = 1'b0;

  // irq against the model on every falling edge. irq is a register, so
  // the model gives it the STATUS and IRQ_ENABLE of the edge before.
  always @(negedge clk) begin
    if (monitor_on) begin
      if (irq) begin
        irq_seen = 1'b1;
      end
      if (irq !== model_irq) begin
        irq_errors++;
        if (irq_reported < IRQ_REPORTS) begin
          irq_reported++;
          $display("  irq %b after edge %0d, model %b (model STATUS 0x%03h, IRQ_ENABLE 0x%03h, LINE_COUNT %0d)",
                   irq, edge_count, model_irq, model_status, model_enable, model_count);
        end
      end
    end
  end

  task automatic begin_check(input string name);
    check_name = name;
    check_errors = 0;
    irq_errors_start = irq_errors;
    irq_reported = 0;
  endtask

  task automatic end_check();
    check_errors += irq_errors - irq_errors_start;
    checks++;
    if (check_errors == 0) begin
      $display("PASS %s", check_name);
    end else begin
      failures++;
      $display("FAIL %s", check_name);
    end
  endtask

  task automatic expect_value(input string what, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      check_errors++;
      $display("  %s: 0x%04h after edge %0d, expected 0x%04h", what, got, edge_count, want);
    end
  endtask

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      check_errors++;
      $display("  %s: %b after edge %0d, expected %b", what, got, edge_count, want);
    end
  endtask

  // Drivers
  // Every driver starts on the next falling edge of clk and returns on a
  // falling edge, so that callers can count cycles between them.
  task automatic start_write(input logic [6:0] address, input logic [15:0] data);
    @(negedge clk);
    spi_write_address = address;
    spi_write_data = data;
    spi_write_toggle = !spi_write_toggle;
    pending_address = address;
    pending_data = data;
    write_due = edge_count + write_latency;
  endtask

  task automatic finish_write();
    while (write_due != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    start_write(address, data);
    finish_write();
  endtask

  // Write with line_done in the cycle in which the write lands
  task automatic write_with_increment(input logic [6:0] address, input logic [15:0] data);
    start_write(address, data);
    repeat (write_latency - 1) @(negedge clk);
    if (write_due != edge_count + 1 || dut.write_pending !== 1'b1) begin
      check_errors++;
      $display("  line_done missed the write: write_pending %b before edge %0d", dut.write_pending, edge_count + 1);
    end else begin
      $display("  write and line_done meet at edge %0d", edge_count + 1);
    end
    line_done = 1'b1;
    @(negedge clk);
    line_done = 1'b0;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    int waited;

    @(negedge clk);
    spi_read_address = address;
    spi_read_request = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (spi_read_ack !== 1'b1 && waited < READ_LIMIT);
    data = spi_read_ack === 1'b1 ? spi_read_data : 'x;

    spi_read_request = 1'b0;
    while (spi_read_ack !== 1'b0 && waited < 2 * READ_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] want, input string what);
    logic [15:0] data;

    read_register(address, data);
    expect_value(what, data, want);
  endtask

  task automatic run_lines(input int count);
    repeat (count) begin
      @(negedge clk);
      line_done = 1'b1;
    end
    @(negedge clk);
    line_done = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Called on the falling edge right after the edge that changes STATUS or
  // IRQ_ENABLE. irq shows the change one edge later.
  task automatic expect_irq_steps(input logic same_cycle, input logic next_cycle, input string what);
    expect_bit({what, ", irq in the cycle of the change"}, irq, same_cycle);
    @(negedge clk);
    expect_bit({what, ", irq one edge later"}, irq, next_cycle);
  endtask

  task automatic watch_irq();
    irq_seen = 1'b0;
  endtask

  task automatic expect_irq_quiet(input string what);
    expect_bit({what, ", irq seen high"}, irq_seen, 1'b0);
  endtask

  // Resets
  // Both resets fall in mid-cycle and rise just after a clock edge, as the
  // chip's reset synchronizers drive them. The SPI side's toggle and request
  // are cleared with rst_n, as the SPI slave's are.
  task automatic reset_chip();
    @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    spi_write_toggle = 1'b0;
    spi_read_request = 1'b0;
    line_done = 1'b0;
    status_event = '0;
    repeat (4) @(posedge clk);
    #(PERIOD * 0.1);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(PERIOD * 0.3);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(PERIOD * 0.1);
    core_rst_n = 1'b1;
  endtask

  // Register map
  task automatic check_reset_values();
    reset_chip();
    begin_check("registers read their reset values");
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL");
    expect_register(ADDR_PAGE_WIDTH, 16'd8192, "PAGE_WIDTH");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE");
    expect_register(ADDR_LINE_COUNT, 16'h0000, "LINE_COUNT");
    expect_register(ADDR_LINE_TARGET, 16'h0000, "LINE_TARGET");
    expect_register(ADDR_BIST_STATUS, 16'hC0A5, "BIST_STATUS");
    end_check();
  endtask

  task automatic check_id();
    begin_check($sformatf("ID reads 0x%04h", CHIP_ID));
    expect_register(ADDR_ID, 16'h1D04, "ID");
    expect_value("ID from LANES", CHIP_ID, 16'h1D04);
    end_check();
  endtask

  task automatic check_revision();
    begin_check("REVISION reads 1 and unused addresses read 0");
    expect_register(ADDR_REVISION, 16'h0001, "REVISION");
    expect_register(ADDR_UNUSED, 16'h0000, "address 0x09");
    expect_register(7'h7F, 16'h0000, "address 0x7f");
    end_check();
  endtask

  task automatic check_write_latency();
    int start;
    int edges;

    begin_check($sformatf("a write lands on edge %0d after its toggle", WRITE_EDGES));
    start_write(ADDR_PAGE_WIDTH, 16'd100);
    start = edge_count;
    while (page_width !== 14'd100 && edge_count - start < 3 * WRITE_EDGES) begin
      @(negedge clk);
    end
    edges = edge_count - start;
    expect_value("edges from toggle to the PAGE_WIDTH change", 16'(edges), 16'(WRITE_EDGES));
    finish_write();
    if (page_width === 14'd100) begin
      write_latency = edges;
    end
    end_check();
  endtask

  task automatic check_target_read_back();
    reset_chip();
    begin_check("LINE_TARGET reads back what was written");
    write_register(ADDR_LINE_TARGET, 16'hBEEF);
    expect_register(ADDR_LINE_TARGET, 16'hBEEF, "LINE_TARGET");
    write_register(ADDR_LINE_TARGET, 16'h8001);
    expect_register(ADDR_LINE_TARGET, 16'h8001, "LINE_TARGET");
    write_register(ADDR_LINE_TARGET, 16'hFFFF);
    expect_register(ADDR_LINE_TARGET, 16'hFFFF, "LINE_TARGET");
    end_check();
  endtask

  task automatic check_enable_bits();
    reset_chip();
    begin_check("IRQ_ENABLE bit 8 is read/write and bits 15:9 read 0");
    write_register(ADDR_IRQ_ENABLE, 16'hFFFF);
    expect_register(ADDR_IRQ_ENABLE, 16'h01FF, "IRQ_ENABLE after 0xffff");
    write_register(ADDR_IRQ_ENABLE, 16'h00FF);
    expect_register(ADDR_IRQ_ENABLE, 16'h00FF, "IRQ_ENABLE after 0x00ff");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    expect_register(ADDR_IRQ_ENABLE, 16'h0100, "IRQ_ENABLE after 0x0100");
    write_register(ADDR_IRQ_ENABLE, 16'h0000);
    expect_register(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after 0");
    end_check();
  endtask

  task automatic check_status_bits();
    reset_chip();
    begin_check("STATUS bit 8 is write-1-to-clear and bits 15:9 read 0");
    write_register(ADDR_LINE_TARGET, 16'd0);
    expect_register(ADDR_STATUS, 16'h0100, "STATUS after a target write at the count");

    @(negedge clk);
    status_event = 8'h81;
    @(negedge clk);
    status_event = '0;
    expect_register(ADDR_STATUS, 16'h0181, "STATUS after events 0x81");

    write_register(ADDR_STATUS, 16'hFE00);
    expect_register(ADDR_STATUS, 16'h0181, "STATUS after writing 0xfe00");
    write_register(ADDR_STATUS, 16'h00FF);
    expect_register(ADDR_STATUS, 16'h0100, "STATUS after writing 0x00ff");
    write_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_STATUS, 16'h0100, "STATUS after writing 0");
    write_register(ADDR_STATUS, LINE_BIT);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after writing 0x0100");
    end_check();
  endtask

  // Compare
  task automatic check_never_armed();
    reset_chip();
    begin_check("65536 increments without a LINE_TARGET write leave bit 8 and irq low");
    write_register(ADDR_IRQ_ENABLE, 16'h01FF);
    watch_irq();
    run_lines(WRAP - 1);
    expect_register(ADDR_LINE_COUNT, 16'hFFFF, "LINE_COUNT after 65535 increments");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after 65535 increments");
    run_lines(1);
    expect_register(ADDR_LINE_COUNT, 16'h0000, "LINE_COUNT after 65536 increments");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after 65536 increments");
    expect_irq_quiet("65536 increments");
    end_check();
  endtask

  task automatic check_write_next_count();
    reset_chip();
    begin_check("target write of count + 1 in an increment's cycle sets bit 8 at once");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(5);
    write_with_increment(ADDR_LINE_TARGET, 16'd6);
    expect_irq_steps(1'b0, 1'b1, "target 6 written as the count goes 5 to 6");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS");
    expect_register(ADDR_LINE_COUNT, 16'd6, "LINE_COUNT");
    expect_register(ADDR_LINE_TARGET, 16'd6, "LINE_TARGET");
    end_check();
  endtask

  task automatic check_write_old_count();
    reset_chip();
    begin_check("target write of the old count in an increment's cycle arms the compare");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(5);
    write_with_increment(ADDR_LINE_TARGET, 16'd5);
    expect_irq_steps(1'b0, 1'b0, "target 5 written as the count goes 5 to 6");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS");
    expect_register(ADDR_LINE_COUNT, 16'd6, "LINE_COUNT");

    watch_irq();
    run_lines(WRAP - 2);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after 65534 more increments");
    expect_irq_quiet("65534 more increments");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "count back at 5");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS after the wrap");
    end_check();
  endtask

  task automatic check_write_while_armed();
    reset_chip();
    begin_check("target write while armed replaces the target and skips the old one");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(3);
    write_register(ADDR_LINE_TARGET, 16'd4);
    write_with_increment(ADDR_LINE_TARGET, 16'd10);
    expect_irq_steps(1'b0, 1'b0, "target 10 written as the count reaches the old target 4");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS");
    run_lines(5);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS at count 9");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "count reaches 10");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS at count 10");
    end_check();
  endtask

  task automatic check_write_at_count();
    reset_chip();
    begin_check("target write at the count sets bit 8 at once and disarms");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(7);
    write_register(ADDR_LINE_TARGET, 16'd7);
    expect_irq_steps(1'b0, 1'b1, "target 7 written at count 7");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS");

    write_register(ADDR_STATUS, LINE_BIT);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after the clear");
    watch_irq();
    run_lines(WRAP);
    expect_register(ADDR_LINE_COUNT, 16'd7, "LINE_COUNT after a full wrap");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after a full wrap");
    expect_irq_quiet("full wrap");
    end_check();
  endtask

  task automatic check_write_behind();
    reset_chip();
    begin_check("target write one behind the count sets bit 8 only at the wrap");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(10);
    write_register(ADDR_LINE_TARGET, 16'd9);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after target 9 at count 10");

    watch_irq();
    run_lines(WRAP - 2);
    expect_register(ADDR_LINE_COUNT, 16'd8, "LINE_COUNT after 65534 increments");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after 65534 increments");
    expect_irq_quiet("65534 increments");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "65535th increment");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS after 65535 increments");
    end_check();
  endtask

  task automatic check_first_match();
    reset_chip();
    begin_check("first increment reaching the target sets bit 8 and disarms");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    write_register(ADDR_LINE_TARGET, 16'd20);
    run_lines(19);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS at count 19");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "count reaches 20");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS at count 20");

    write_register(ADDR_STATUS, LINE_BIT);
    watch_irq();
    run_lines(WRAP);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after the count passes 20 again");
    expect_irq_quiet("count passes 20 again");

    write_register(ADDR_LINE_TARGET, 16'd25);
    run_lines(5);
    expect_irq_steps(1'b0, 1'b1, "count reaches a new target 25");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS at count 25");
    end_check();
  endtask

  task automatic check_irq();
    reset_chip();
    begin_check("irq is STATUS bit 8 AND IRQ_ENABLE bit 8, one edge later");
    write_register(ADDR_LINE_TARGET, 16'd0);
    watch_irq();
    wait_cycles(3);
    expect_irq_quiet("bit 8 set, enable 0");

    write_register(ADDR_IRQ_ENABLE, 16'h00FF);
    expect_irq_steps(1'b0, 1'b0, "enable 0x00ff");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    expect_irq_steps(1'b0, 1'b1, "enable 0x0100");
    write_register(ADDR_IRQ_ENABLE, 16'h0000);
    expect_irq_steps(1'b1, 1'b0, "enable 0");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    expect_irq_steps(1'b0, 1'b1, "enable 0x0100 again");
    write_register(ADDR_STATUS, LINE_BIT);
    expect_irq_steps(1'b1, 1'b0, "bit 8 cleared");
    end_check();
  endtask

  task automatic check_set_and_clear();
    reset_chip();
    begin_check("bit 8 set and cleared in one cycle stays set");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    write_register(ADDR_LINE_TARGET, 16'd0);
    write_register(ADDR_LINE_TARGET, 16'd3);
    run_lines(2);
    write_with_increment(ADDR_STATUS, LINE_BIT);
    expect_irq_steps(1'b1, 1'b1, "clear of bit 8 as the count reaches 3");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS");

    write_register(ADDR_STATUS, LINE_BIT);
    expect_irq_steps(1'b1, 1'b0, "later clear");
    watch_irq();
    run_lines(WRAP);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after the count passes 3 again");
    expect_irq_quiet("count passes 3 again");
    end_check();
  endtask

  // Core reset
  task automatic check_core_reset();
    reset_chip();
    begin_check("core reset clears LINE_COUNT and keeps the target and arming");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(30);
    write_register(ADDR_LINE_TARGET, 16'd50);
    assert_core_reset();
    expect_register(ADDR_LINE_COUNT, 16'd0, "LINE_COUNT during the core reset");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS during the core reset");
    release_core_reset();
    expect_register(ADDR_LINE_TARGET, 16'd50, "LINE_TARGET after the core reset");
    run_lines(49);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS at count 49");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "count reaches 50");
    expect_register(ADDR_LINE_COUNT, 16'd50, "LINE_COUNT");
    end_check();
  endtask

  task automatic check_core_reset_target_zero();
    reset_chip();
    begin_check("target 0 armed across a core reset sets bit 8 after the wrap");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(3);
    write_register(ADDR_LINE_TARGET, 16'd0);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after target 0 at count 3");

    watch_irq();
    assert_core_reset();
    wait_cycles(4);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after the core reset clears the count");
    release_core_reset();
    run_lines(WRAP - 1);
    expect_register(ADDR_LINE_COUNT, 16'hFFFF, "LINE_COUNT after 65535 increments");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after 65535 increments");
    expect_irq_quiet("core reset and 65535 increments");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "count wraps to 0");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS after the wrap");
    end_check();
  endtask

  task automatic check_write_in_core_reset();
    reset_chip();
    begin_check("target write during a core reset compares with 0");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(12);
    assert_core_reset();
    write_register(ADDR_LINE_TARGET, 16'd0);
    expect_irq_steps(1'b0, 1'b1, "target 0 written during the core reset");
    write_register(ADDR_STATUS, LINE_BIT);
    expect_irq_steps(1'b1, 1'b0, "clear");

    write_with_increment(ADDR_LINE_TARGET, 16'd5);
    expect_irq_steps(1'b0, 1'b0, "target 5 written with line_done during the core reset");
    expect_register(ADDR_LINE_COUNT, 16'd0, "LINE_COUNT during the core reset");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS during the core reset");
    release_core_reset();
    run_lines(4);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS at count 4");
    run_lines(1);
    expect_irq_steps(1'b0, 1'b1, "count reaches 5");
    end_check();
  endtask

  task automatic check_increment_at_core_reset();
    reset_chip();
    begin_check("increment in the cycle a core reset starts is taken");
    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    run_lines(99);
    write_register(ADDR_LINE_TARGET, 16'd100);

    @(negedge clk);
    line_done = 1'b1;
    @(posedge clk);
    #(PERIOD * 0.1);
    core_rst_n = 1'b0;
    @(negedge clk);
    line_done = 1'b0;
    expect_irq_steps(1'b0, 1'b1, "count reaches 100 as the core reset starts");
    expect_register(ADDR_LINE_COUNT, 16'd0, "LINE_COUNT");
    expect_register(ADDR_STATUS, 16'h0100, "STATUS");
    release_core_reset();
    end_check();
  endtask

  // Chip reset
  task automatic check_chip_reset();
    reset_chip();
    begin_check("rst_n clears the target, arming, bit 8 and enable");
    write_register(ADDR_IRQ_ENABLE, 16'h01FF);
    write_register(ADDR_LINE_TARGET, 16'd0);
    write_register(ADDR_LINE_TARGET, 16'd5);
    wait_cycles(1);
    expect_bit("irq before rst_n", irq, 1'b1);

    reset_chip();
    expect_bit("irq after rst_n", irq, 1'b0);
    expect_register(ADDR_LINE_TARGET, 16'h0000, "LINE_TARGET");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE");

    write_register(ADDR_IRQ_ENABLE, LINE_BIT);
    watch_irq();
    run_lines(WRAP);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after the count passes 5 and 0");
    expect_irq_quiet("count passes 5 and 0");
    end_check();
  endtask

  // Run
  initial begin
    check_reset_values();
    check_id();
    check_revision();
    check_write_latency();
    check_target_read_back();
    check_enable_bits();
    check_status_bits();
    check_never_armed();
    check_write_next_count();
    check_write_old_count();
    check_write_while_armed();
    check_write_at_count();
    check_write_behind();
    check_first_match();
    check_irq();
    check_set_and_clear();
    check_core_reset();
    check_core_reset_target_zero();
    check_write_in_core_reset();
    check_increment_at_core_reset();
    check_chip_reset();

    $display("regs_tb: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $display("REGS UNIT FAIL");
      $fatal(1, "regs_tb: %0d checks failed", failures);
    end
    $display("REGS UNIT PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 2_000_000);
    $display("REGS UNIT FAIL");
    $fatal(1, "regs_tb: timeout after 2000000 cycles");
  end

endmodule
