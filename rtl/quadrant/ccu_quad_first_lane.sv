// Lowest set lane of a 32-lane mask, as a one-hot vector and as an index.
module ccu_quad_first_lane
  import ccu_pkg::*;
(
  input  logic [LANES-1:0] lanes,
  output logic [LANES-1:0] first,
  output logic [4:0]       first_index
);

  logic [5:0][LANES-1:0] prefix;    // prefix[k][i]: a lane in i-2^k+1 .. i is set
  logic [4:0][LANES-1:0] index_column;

  // PARALLEL PREFIX
  assign prefix[0] = lanes;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane >= (1 << level)) begin : g_join
        assign prefix[level+1][lane] = prefix[level][lane] | prefix[level][lane-(1<<level)];
      end else begin : g_copy
        assign prefix[level+1][lane] = prefix[level][lane];
      end
    end
  end

  // FIRST LANE
  assign first = lanes & ~{prefix[5][LANES-2:0], 1'b0};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_index
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign index_column[bit_index][lane] = ((lane >> bit_index) & 1) != 0;
    end
    assign first_index[bit_index] = |(first & index_column[bit_index]);
  end

endmodule
