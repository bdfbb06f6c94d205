// Scan shift through the eight chains of the chip's gate-level netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 32;
  localparam int PATTERNS = 4;
  localparam int MAX_CYCLES = 16384;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic in_clk = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_data = '0;
  logic out_clk = 1'b0;
  logic out_pause = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire in_afull;
  wire out_clk_fwd;
  wire out_valid;
  wire [15:0] out_data;
  wire spi_miso;
  wire bist_done;
  wire bist_fail;
  wire irq;

  ingoda_chip u_chip (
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

  always #(PERIOD / 2) core_clk = ~core_clk;

  int flops [CHAINS];
  int shift_cycles [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  int pattern_of [MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;
  logic expected;
  logic seen;
  int value;

  // One bit a chain for the next edge
  function automatic logic [CHAINS-1:0] next_bits(int pattern, int cycle);
    logic [CHAINS-1:0] bits;
    for (int k = 0; k < CHAINS; k++) begin
      case (pattern)
        0: bits[k] = 1'b0;
        1: bits[k] = 1'b1;
        2: bits[k] = cycle % 4 >= 2;
        3: begin
          bits[k] = lfsr[k][0];
          lfsr[k] = {1'b0, lfsr[k][15:1]} ^ (lfsr[k][0] ? 16'hB400 : 16'h0000);
        end
        default: bits[k] = 1'b0;
      endcase
    end
    return bits;
  endfunction

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", k), value)) begin
        $display("SCAN SHIFT FAIL: no +flops%0d", k);
        $finish;
      end
      flops[k] = value;
      if (!$value$plusargs($sformatf("cycles%0d=%%d", k), value)) begin
        $display("SCAN SHIFT FAIL: no +cycles%0d", k);
        $finish;
      end
      shift_cycles[k] = value;
      if (shift_cycles[k] > longest) begin
        longest = shift_cycles[k];
      end
      lfsr[k] = 16'hACE1 + 16'(k) * 16'h1F3;
      checked[k] = 0;
      errors[k] = 0;
    end
    cycles = PATTERNS * (longest + MARGIN) + longest;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d cycles need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Reset in shift mode, then rst_n stays high
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Outputs are read a quarter period after a rising edge and inputs
    // change a quarter period before the next one, so a falling-edge flop
    // at the head or the tail of a chain still holds a bit of its own. One
    // right behind a rising-edge flop takes that flop's bit in the same
    // cycle, so the chain's shift cycles in the order file leave it out.
    // After edge e the last flop of a chain that shifts in n cycles
    // holds the bit driven for edge e - n + 1.
    @(posedge core_clk);
    for (int e = 0; e <= cycles; e++) begin
      #(PERIOD / 4);
      if (e > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          if (e - shift_cycles[k] + 1 >= 1) begin
            expected = driven[e - shift_cycles[k] + 1][k];
            seen = out_data[k];
            checked[k]++;
            if (seen !== expected) begin
              if (errors[k] < 5) begin
                $display("chain %0d: edge %0d out_data[%0d] = %b, expected %b from pattern %0d",
                         k, e, k, seen, expected, pattern_of[e - shift_cycles[k] + 1]);
              end
              errors[k]++;
            end
          end
        end
      end
      if (e < cycles) begin
        #(PERIOD / 2);
        pattern_of[e + 1] = e < PATTERNS * (longest + MARGIN) ? e / (longest + MARGIN) : 0;
        driven[e + 1] = next_bits(pattern_of[e + 1], e);
        in_data[CHAINS-1:0] = driven[e + 1];
        @(posedge core_clk);
      end
    end

    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops in %0d cycles, %0d bits checked, %0d mismatches",
               k, flops[k], shift_cycles[k], checked[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d patterns of %0d cycles on %0d chains", PATTERNS, longest + MARGIN, CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
