// Chain 5 held at 0 where it enters the second lane
module scan_shift_fault;

  initial begin
    force scan_shift_tb.u_chip.\u_core/u_lane[1] .scan_in[5] = 1'b0;
  end

endmodule
