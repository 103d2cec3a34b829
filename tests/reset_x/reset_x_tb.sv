`timescale 1ps/1ps
module reset_x_tb;

  localparam int PERIOD = 1000;
  localparam int POWER_UP_EDGES = 4;
  localparam int RESET_EDGES = 8;
  localparam int AFTER_EDGES = 60;
  localparam int RESET_EDGE = POWER_UP_EDGES + 1;          // E, first edge that samples rst_n low
  localparam int RELEASE_EDGE = RESET_EDGE + RESET_EDGES;  // F, first edge that samples rst_n high
  localparam int FIRST_CHECK = RESET_EDGE + 3;
  localparam int LAST_CHECK = RELEASE_EDGE + AFTER_EDGES;
  localparam int CONTROLS = 20;

  // CLOCK
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // PORTS
  logic          rst_n;
  logic          q0_req_valid, q1_req_valid, q2_req_valid, q3_req_valid;
  logic [5:0]    q0_req_warp, q1_req_warp, q2_req_warp, q3_req_warp;
  logic [3:0]    q0_req_slot, q1_req_slot, q2_req_slot, q3_req_slot;
  logic [511:0]  q0_req_offset, q1_req_offset, q2_req_offset, q3_req_offset;
  logic [31:0]   q0_req_mask, q1_req_mask, q2_req_mask, q3_req_mask;
  wire           q0_req_ready, q1_req_ready, q2_req_ready, q3_req_ready;
  wire           q0_opnd_valid, q1_opnd_valid, q2_opnd_valid, q3_opnd_valid;
  wire           q0_opnd_last, q1_opnd_last, q2_opnd_last, q3_opnd_last;
  wire           q0_opnd_late, q1_opnd_late, q2_opnd_late, q3_opnd_late;
  wire [5:0]     q0_opnd_warp, q1_opnd_warp, q2_opnd_warp, q3_opnd_warp;
  wire [31:0]    q0_opnd_mask, q1_opnd_mask, q2_opnd_mask, q3_opnd_mask;
  wire [1023:0]  q0_opnd_data, q1_opnd_data, q2_opnd_data, q3_opnd_data;
  logic          cfg_valid;
  logic [63:0]   cfg_packet;
  wire           cfg_ready;
  wire           cfg_rsp_valid;
  wire [31:0]    cfg_rsp_data;
  wire           fill_req_valid;
  logic          fill_req_ready;
  wire [1:0]     fill_req_id;
  wire [34:0]    fill_req_line;
  logic          fill_rsp_valid;
  wire           fill_rsp_ready;
  logic [1:0]    fill_rsp_id;
  logic [255:0]  fill_rsp_data;
  logic          scan_enable;
  logic [43:0]   scan_in;
  wire [43:0]    scan_out;

  ccu_top u_top (.*);

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {
    q0_req_ready, q0_opnd_valid, q0_opnd_last, q0_opnd_late,
    q1_req_ready, q1_opnd_valid, q1_opnd_last, q1_opnd_late,
    q2_req_ready, q2_opnd_valid, q2_opnd_last, q2_opnd_late,
    q3_req_ready, q3_opnd_valid, q3_opnd_last, q3_opnd_late,
    cfg_ready, cfg_rsp_valid, fill_req_valid, fill_rsp_ready
  };

  string control_name [CONTROLS] = '{
    "q0_req_ready", "q0_opnd_valid", "q0_opnd_last", "q0_opnd_late",
    "q1_req_ready", "q1_opnd_valid", "q1_opnd_last", "q1_opnd_late",
    "q2_req_ready", "q2_opnd_valid", "q2_opnd_last", "q2_opnd_late",
    "q3_req_ready", "q3_opnd_valid", "q3_opnd_last", "q3_opnd_late",
    "cfg_ready", "cfg_rsp_valid", "fill_req_valid", "fill_rsp_ready"
  };

  // Expected value after edge n from the Reset section of the interface,
  // or -1 where the interface fixes none.
  function automatic int expected_value(string name, int n);
    if (name == "cfg_ready" || name == "fill_rsp_ready")
      return n >= RELEASE_EDGE + 3 ? 1 : 0;
    if (name.substr(2, name.len() - 1) == "_req_ready")
      return n >= RELEASE_EDGE + 35 ? 1 : 0;
    if (name == "cfg_rsp_valid" || name == "fill_req_valid")
      return 0;
    if (name.substr(2, name.len() - 1) == "_opnd_valid")
      return 0;
    return -1;
  endfunction

  // STIMULUS
  // Every input but clk is unknown. In the offered run the valids and fill_req_ready are 1
  // through edge F+3, the last edge at which no port may take a transfer, and 0 afterwards.
  // scan_enable is a mode pin and is held 0 for function.
  string run_name;
  bit    offered;
  int    edge_count = 0;

  task automatic drive(int next_edge);
    logic valid;
    valid = offered && next_edge <= RELEASE_EDGE + 3;
    rst_n = next_edge < RESET_EDGE ? 1'bx : next_edge < RELEASE_EDGE ? 1'b0 : 1'b1;
    {q0_req_valid, q1_req_valid, q2_req_valid, q3_req_valid} = {4{valid}};
    cfg_valid = valid;
    fill_rsp_valid = valid;
    fill_req_ready = valid ? 1'b1 : 1'bx;
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "idle";
    offered = run_name == "offered";
    {q0_req_warp, q1_req_warp, q2_req_warp, q3_req_warp} = 'x;
    {q0_req_slot, q1_req_slot, q2_req_slot, q3_req_slot} = 'x;
    {q0_req_offset, q1_req_offset, q2_req_offset, q3_req_offset} = 'x;
    {q0_req_mask, q1_req_mask, q2_req_mask, q3_req_mask} = 'x;
    cfg_packet = 'x;
    fill_rsp_id = 'x;
    fill_rsp_data = 'x;
    scan_in = 'x;
    scan_enable = 1'b0;
    drive(1);
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // CHECK
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int wrong_count [CONTROLS];
  int first_wrong [CONTROLS];
  logic first_wrong_value [CONTROLS];
  int samples = 0;

  initial
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      wrong_count[i] = 0;
    end

  // Outputs are sampled half a cycle after each edge, then the next inputs are set.
  always @(negedge clk) begin
    if (edge_count >= FIRST_CHECK) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        logic value;
        int expected;
        value = control[CONTROLS - 1 - i];
        expected = expected_value(control_name[i], edge_count);
        if ($isunknown(value)) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = edge_count;
          last_unknown[i] = edge_count;
          unknown_count[i]++;
        end
        else if (expected >= 0 && value !== expected[0]) begin
          if (wrong_count[i] == 0) begin
            first_wrong[i] = edge_count;
            first_wrong_value[i] = value;
          end
          wrong_count[i]++;
        end
      end
    end
    if (edge_count == LAST_CHECK)
      report();
    drive(edge_count + 1);
  end

  // REPORT
  function automatic string edge_name(int n);
    if (n >= RELEASE_EDGE)
      return $sformatf("F+%0d", n - RELEASE_EDGE);
    return $sformatf("E+%0d", n - RESET_EDGE);
  endfunction

  task automatic report();
    int failures = 0;
    $display("INFO reset_x/%s: E is edge %0d, F is edge %0d, %0d samples after edges %s to %s",
             run_name, RESET_EDGE, RELEASE_EDGE, samples, edge_name(FIRST_CHECK), edge_name(LAST_CHECK));
    for (int i = 0; i < CONTROLS; i++) begin
      string name;
      name = {"reset_x/", run_name, "/", control_name[i]};
      if (unknown_count[i] != 0) begin
        failures++;
        $display("FAIL %s: unknown after %0d of %0d edges, first after %s, last after %s",
                 name, unknown_count[i], samples, edge_name(first_unknown[i]), edge_name(last_unknown[i]));
      end
      else if (wrong_count[i] != 0) begin
        failures++;
        $display("FAIL %s: known, but %b after %s where the interface gives %0d (%0d edges wrong)",
                 name, first_wrong_value[i], edge_name(first_wrong[i]),
                 expected_value(control_name[i], first_wrong[i]), wrong_count[i]);
      end
      else if (expected_value(control_name[i], LAST_CHECK) >= 0)
        $display("PASS %s: known and as specified after all %0d edges", name, samples);
      else
        $display("PASS %s: known after all %0d edges", name, samples);
    end
    $display("%s reset_x/%s: %0d of %0d control outputs failed", failures == 0 ? "PASS" : "FAIL",
             run_name, failures, CONTROLS);
    $finish;
  endtask

  // A run that never reaches its report is a failure.
  initial begin
    #((LAST_CHECK + 20) * PERIOD);
    $display("FAIL reset_x/%s: time-out before the report", run_name);
    $finish;
  end

endmodule
