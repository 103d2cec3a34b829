// One register stage for control bits between the top logic and a partition.
module ccu_top_link_control #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  // Copies of one signal for different partitions must stay separate flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_bits <= '0;
    else
      out_bits <= in_bits;
  end

endmodule
