// Behavioural model of the fakeram7_64x256 macro, written for this project.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] mem [0:63];

  // A write replaces the word, and the read data is unknown until the next read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
