// Lane netlist under another module name, so the chip's lane instances stay unlinked
module ingoda_lane_old (clk);
  input clk;
endmodule
