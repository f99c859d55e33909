// Synchroniser

module lpm_sync #(
  parameter STAGES = 3
) (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg [STAGES-1:0] chain;

  always @(posedge clk) begin
    chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];

endmodule
