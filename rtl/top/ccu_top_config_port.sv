// Configuration port registers next to the west pins.
module ccu_top_config_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,

  // PINS
  input  logic        cfg_valid,
  input  logic [63:0] cfg_packet,
  output logic        cfg_ready,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,

  // DECODER SIDE
  output logic        packet_valid,
  output logic [63:0] packet,
  input  logic        decoder_ready,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  logic accept;

  // Ready falls after every accepted packet because the opcode is only seen a cycle later,
  // and decoding it from the pins would put logic between the port and its registers.
  assign accept = cfg_valid && cfg_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end
    else begin
      packet_valid <= accept;
      cfg_rsp_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n)
      cfg_ready <= 1'b0;
    else
      cfg_ready <= decoder_ready && !accept;
  end

  // PACKET AND RESPONSE
  // The packet register holds while ready is low, so a waiting packet stays in place.
  always_ff @(posedge clk) begin
    if (cfg_ready)
      packet <= cfg_packet;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      cfg_rsp_data <= read_data;
  end

endmodule
