// One step of the integer square root: two radicand bits in, one root bit out
module stat_sqrt (
  input  logic [15:0] remainder,
  input  logic [1:0]  radicand_pair,
  input  logic [15:0] root,
  output logic [17:0] next_remainder,
  output logic [15:0] next_root
);

  logic [17:0] shifted;
  logic [18:0] trial;

  assign shifted = {remainder, radicand_pair};
  assign trial = {1'b0, shifted} - {1'b0, root, 2'b01};

  always_comb begin
    if (trial[18]) begin
      next_remainder = shifted;
      next_root = {root[14:0], 1'b0};
    end else begin
      next_remainder = trial[17:0];
      next_root = {root[14:0], 1'b1};
    end
  end

endmodule
