module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // only the enabled buffer is used, so the glitch-free gating is not modelled
  assign CLKO = CE ? CLKI : 1'b0;

endmodule
