// Bond pad without function, since the PDK has no simulation model for it.
module bondpad_70x70 (
  input wire pad
);
endmodule
