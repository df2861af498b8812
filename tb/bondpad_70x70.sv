// bond pad of the pad ring: metal only, no function
module bondpad_70x70 (
  inout wire pad
);
endmodule
