// Reset pipeline that brings every partition and the top logic into reset on the same edge.
module ccu_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [4:0] partition_rst_n,   // quadrants 0 to 3, central
  output logic       top_rst_n,
  output logic       ready_rst_n        // one stage ahead of top_rst_n
);

  logic       rst_port_q;
  logic [4:0] rst_link_q;
  logic       rst_top_link_q;
  logic       rst_top_q;

  // PORT STAGE
  always_ff @(posedge clk)
    rst_port_q <= rst_n;

  // LINK STAGES
  // The link flops share one input and are kept apart, one at each partition's pins.
  for (genvar p = 0; p < 5; p++) begin : partition
    (* keep *)
    always_ff @(posedge clk)
      rst_link_q[p] <= rst_port_q;
  end

  (* keep *)
  always_ff @(posedge clk)
    rst_top_link_q <= rst_port_q;

  // TOP LOGIC STAGE
  // Each partition registers its rst_n once more, so the top logic takes a third stage here.
  always_ff @(posedge clk)
    rst_top_q <= rst_top_link_q;

  assign partition_rst_n = rst_link_q;
  assign top_rst_n = rst_top_q;

  // Readies leave ready one edge before the logic behind them enters reset, so no
  // transfer is taken on the edge at which that logic is reset.
  assign ready_rst_n = rst_top_link_q;

endmodule
