// Four-state reset check of ingoda_chip (Icarus Verilog)
`timescale 1ns / 1ps
module fourstate_tb;

  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime IN_PERIOD = 10.0;
  localparam realtime OUT_PERIOD = 10.013;
  localparam realtime SPI_HALF_PERIOD = 50.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int BIST_LIMIT = 12000;
  localparam logic [15:0] CHIP_ID = 16'h1D04;

  // Pins
  logic        core_clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        out_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic        out_pause = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         in_afull;
  wire         out_clk_fwd;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;
  wire         irq;

  ingoda_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_clk(in_clk),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_afull(in_afull),
    .out_clk(out_clk),
    .out_clk_fwd(out_clk_fwd),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_pause(out_pause),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .irq(irq)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(1.3);
    forever #(IN_PERIOD / 2) in_clk = !in_clk;
  end

  initial begin
    #(4.1);
    forever #(OUT_PERIOD / 2) out_clk = !out_clk;
  end

  // Unknown outputs, judged from the end of the reset on
  localparam int PINS = 8;
  string pin_name [PINS] = '{"in_afull", "out_clk_fwd", "out_valid", "out_data", "spi_miso", "bist_done",
                             "bist_fail", "irq"};
  bit armed = 0;
  int errors = 0;
  int checks = 0;
  bit [PINS-1:0] reported = '0;

  function automatic logic [15:0] pin_value(int index);
    case (index)
      0: return {15'd0, in_afull};
      1: return {15'd0, out_clk_fwd};
      2: return {15'd0, out_valid};
      3: return out_data;
      4: return {15'd0, spi_miso};
      5: return {15'd0, bist_done};
      6: return {15'd0, bist_fail};
      default: return {15'd0, irq};
    endcase
  endfunction

  task automatic check_pins(string when);
    checks++;
    for (int i = 0; i < PINS; i++) begin
      logic [15:0] value = pin_value(i);
      if ($isunknown(value)) begin
        errors++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          if (i == 3) $display("ERROR at %0t: %s is %b %s", $realtime, pin_name[i], value, when);
          else $display("ERROR at %0t: %s is %b %s", $realtime, pin_name[i], value[0], when);
        end
      end
    end
  endtask

  // Every edge of every clock, and every change of an output in between
  always @(posedge core_clk or negedge core_clk) if (armed) check_pins("at a core_clk edge");
  always @(posedge in_clk or posedge out_clk) if (armed) check_pins("at a link clock edge");
  always @(in_afull or out_clk_fwd or out_valid or out_data or spi_miso or bist_done or bist_fail or irq) begin
    if (armed) check_pins("after an output change");
  end

  // Records on the output link
  int records = 0;
  int words = 0;

  always @(posedge out_clk_fwd) begin
    if (armed && out_valid === 1'b1) begin
      words++;
      if (words % 3 == 1) records++;
    end
  end

  // Input link, words on the falling edge of the host's clock
  task automatic send_word(logic [15:0] word);
    @(negedge in_clk);
    in_valid = 1'b1;
    in_data = word;
    @(negedge in_clk);
    in_valid = 1'b0;
    in_data = 16'h0000;
  endtask

  task automatic send_attribute(int object, logic [7:0] alpha, logic [31:0] cmyk);
    logic [56:0] payload = {3'd1, 9'(object), 4'd0, alpha, cmyk, 1'b0};
    send_word({1'b1, 3'd2, payload[56:45]});
    send_word({1'b0, payload[44:30]});
    send_word({1'b0, payload[29:15]});
    send_word({1'b0, payload[14:0]});
  endtask

  task automatic send_span(int object, int start_x, int end_x);
    logic [41:0] payload = {9'(object), 13'(start_x), 14'(end_x), 6'd0};
    send_word({1'b1, 3'd1, payload[41:30]});
    send_word({1'b0, payload[29:15]});
    send_word({1'b0, payload[14:0]});
  endtask

  task automatic send_line_end();
    send_word(16'h8000);
  endtask

  // SPI read in mode 0
  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    logic [31:0] command = {1'b1, address, 24'd0};
    logic [31:0] received;
    spi_cs_n = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b1;
      received[i] = spi_miso;
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    data = received[15:0];
  endtask

  task automatic finish();
    $display("fourstate %s: %0d checks of %0d outputs, %0d records, %0d unknown", test_mode ? "bist" : "func",
             checks, PINS, records, errors);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  endtask

  // Every flop starts at X. The reset comes with all clocks running.
  initial begin
    string mode;
    logic [15:0] data;
    int cycles;

    $timeformat(-9, 1, " ns", 0);
    mode = "func";
    void'($value$plusargs("mode=%s", mode));
    test_mode = mode == "bist";

    #(60);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    armed = 1'b1;
    check_pins("at the end of rst_n");
    rst_n = 1'b1;

    if (test_mode) begin
      cycles = 0;
      while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
        @(posedge core_clk);
        cycles++;
      end
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
        $display("ERROR: memory test ended with bist_done %b and bist_fail %b after %0d cycles", bist_done,
                 bist_fail, cycles);
        errors++;
      end
      repeat (200) @(posedge core_clk);
    end else begin
      repeat (20) @(posedge core_clk);
      spi_read(7'h00, data);
      if (data !== CHIP_ID) begin
        $display("ERROR: ID read as %h", data);
        errors++;
      end

      // One object on one scanline gives three records.
      send_attribute(1, 8'd200, 32'h10203040);
      send_span(1, 10, 20);
      send_line_end();
      repeat (400) @(posedge core_clk);
      if (records != 3) begin
        $display("ERROR: %0d records, expected 3", records);
        errors++;
      end
    end
    finish();
  end

endmodule
