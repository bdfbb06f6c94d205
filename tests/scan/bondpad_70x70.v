// Bond pad, a physical cell with no function
module bondpad_70x70 (
  inout pad
);
endmodule
