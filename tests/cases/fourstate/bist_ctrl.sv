// Bad input of the four-state check: bist_ctrl with bist_done left out of its reset

// Memory test controller. The test starts four cycles after rst_n rises
// with test_mode high, from a synchronized copy of rst_n, so every collar
// leaves reset while its run input is still low even though its own reset
// is released asynchronously in test mode. The results are kept until the
// next rst_n, whatever the soft resets do.
module bist_ctrl
  import ingoda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  output logic bist_run_out,
  input  logic [MACROS-1:0] done_in,
  input  logic [MACROS-1:0] fail_in,

  output logic bist_done,
  output logic bist_fail,
  output logic [MACROS-1:0] result
);

  // start delay
  logic released;
  logic start;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= released;
    end
  end

  // The run level is dropped when test_mode falls after the test, so that a
  // later soft reset of a collar's domain can never start it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run_out <= 1'b0;
    end else begin
      bist_run_out <= test_mode && (bist_run_out || start);
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      result <= '0;
    end else if (bist_run_out && !bist_done && (&done_in)) begin
      bist_done <= 1'b1;
      bist_fail <= |fail_in;
      result <= fail_in;
    end
  end

endmodule
