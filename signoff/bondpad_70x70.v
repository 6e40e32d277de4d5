// Bond pad: metal only, with no function.
module bondpad_70x70 (
  input wire pad
);
endmodule
