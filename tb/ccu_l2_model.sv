module ccu_l2_model
  import ccu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [1:0]   fill_req_id,
  input  logic [34:0]  fill_req_line,

  output logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  output logic [1:0]   fill_rsp_id,
  output logic [255:0] fill_rsp_data
);

  // SETTINGS
  int delay_min = 4;
  int delay_max = 20;
  int ready_percent = 100;      // chance that fill_req_ready is high in a cycle
  int stall_percent = 0;        // chance per cycle that a long stall starts
  int stall_length = 24;
  bit from_acceptance = 0;      // delay counted from the acceptance edge, so 1 is the fastest answer

  // STATE
  bit          pending [4];
  logic [34:0] pending_line [4];
  longint      due_cycle [4];
  bit          presenting = 0;
  bit          presenting_stray = 0;
  bit          stray_from_list = 0;
  logic [1:0]  stray_id = '0;
  int          presented_id = 0;
  int          stall_left = 0;
  longint      cycle = 0;
  longint      last_reset_cycle = -100;
  bit          request_waiting = 0;
  int          stray_left = 0;        // responses to send for ids with no request
  logic [1:0]  stray_ids [$];         // each sent while its own id has no request outstanding
  logic [1:0]  waiting_id = '0;
  logic [34:0] waiting_line = '0;

  // STATISTICS
  int unsigned requests = 0;
  int unsigned responses = 0;
  int unsigned repeated_requests = 0;
  int unsigned requests_since_clear = 0;
  int unsigned reordered = 0;
  int unsigned refused_cycles = 0;
  int          peak_outstanding = 0;
  longint      request_order [4];
  longint      request_number = 0;
  int unsigned fetch_count [logic [34:0]];

  initial begin
    for (int id = 0; id < 4; id++) begin
      pending[id] = 0;
      pending_line[id] = '0;
      due_cycle[id] = 0;
      request_order[id] = 0;
    end
    fill_req_ready = 0;
    fill_rsp_valid = 0;
    fill_rsp_id = '0;
    fill_rsp_data = '0;
  end

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 4; id++)
      count += int'(pending[id]);
    return count;
  endfunction

  function automatic void clear_statistics();
    fetch_count.delete();
    repeated_requests = 0;
    requests_since_clear = 0;
  endfunction

  function automatic int unsigned times_fetched(logic [34:0] line);
    return fetch_count.exists(line) ? fetch_count[line] : 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // The channel is reset with the CCU, so nothing accepted before survives.
      for (int id = 0; id < 4; id++)
        pending[id] = 0;
      presenting = 0;
      presenting_stray = 0;
      stray_ids.delete();
      request_waiting = 0;
      stall_left = 0;
      last_reset_cycle = cycle;
      fill_req_ready <= 1'b0;
      fill_rsp_valid <= 1'b0;
    end else begin

      // RESPONSE HANDSHAKE
      if (presenting && fill_rsp_valid && fill_rsp_ready) begin
        for (int id = 0; id < 4; id++)
          if (pending[id] && id != presented_id && request_order[id] < request_order[presented_id])
            reordered++;
        pending[presented_id] = 0;
        presenting = 0;
        responses++;
      end

      // REQUEST STABILITY
      if (request_waiting && cycle - last_reset_cycle > 8) begin
        if (!fill_req_valid)
          bench_error("fill_req_valid fell before the request was accepted");
        else if (fill_req_id != waiting_id || fill_req_line != waiting_line)
          bench_error($sformatf("fill request changed while waiting: id %0d line %h, was id %0d line %h",
                                fill_req_id, fill_req_line, waiting_id, waiting_line));
      end
      request_waiting = fill_req_valid && !fill_req_ready;
      waiting_id = fill_req_id;
      waiting_line = fill_req_line;

      // REQUEST HANDSHAKE
      if (fill_req_valid && !fill_req_ready)
        refused_cycles++;
      if (fill_req_valid && fill_req_ready) begin
        if (pending[fill_req_id])
          bench_error($sformatf("fill request for id %0d (line %h) while id %0d still waits for line %h",
                                fill_req_id, fill_req_line, fill_req_id, pending_line[fill_req_id]));
        pending[fill_req_id] = 1;
        pending_line[fill_req_id] = fill_req_line;
        due_cycle[fill_req_id] = cycle + longint'(random_range(delay_min, delay_max)) - longint'(from_acceptance);
        request_order[fill_req_id] = request_number++;
        requests++;
        requests_since_clear++;
        if (outstanding() > peak_outstanding)
          peak_outstanding = outstanding();
        if (fetch_count.exists(fill_req_line)) begin
          fetch_count[fill_req_line]++;
          repeated_requests++;
        end else begin
          fetch_count[fill_req_line] = 1;
        end
      end

      // STRAY RESPONSES
      // Counted ones go only while no request is outstanding, listed ones while their own id has
      // none. The CCU must drop both.
      if (presenting_stray && fill_rsp_valid && fill_rsp_ready) begin
        presenting_stray = 0;
        if (stray_from_list)
          void'(stray_ids.pop_front());
        else
          stray_left--;
      end
      if (!presenting && !presenting_stray && stray_left > 0 && outstanding() == 0) begin
        presenting_stray = 1;
        stray_from_list = 0;
        stray_id = 2'(stray_left);
      end else if (!presenting && !presenting_stray && stray_ids.size() > 0 && !pending[stray_ids[0]]) begin
        presenting_stray = 1;
        stray_from_list = 1;
        stray_id = stray_ids[0];
      end

      // RESPONSE CHOICE
      // Any due id may answer first, so responses come back out of order. Counted from the
      // acceptance edge, a request may be answered at that edge, to be taken at the next one.
      if (!presenting && !presenting_stray) begin
        int choices [$];
        choices.delete();
        for (int id = 0; id < 4; id++)
          if (pending[id] && due_cycle[id] <= cycle
              && (from_acceptance || !(fill_req_valid && fill_req_ready && fill_req_id == 2'(id))))
            choices.push_back(id);
        if (choices.size() > 0) begin
          presented_id = choices[random_below(choices.size())];
          presenting = 1;
        end
      end
      if (presenting_stray) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_id <= stray_id;
        fill_rsp_data <= {8{random_word()}};
      end else begin
        fill_rsp_valid <= presenting;
        fill_rsp_id <= 2'(presented_id);
        fill_rsp_data <= presenting ? line_data(pending_line[presented_id]) : '0;
      end

      // BACK-PRESSURE
      if (stall_left > 0)
        stall_left--;
      else if (stall_percent > 0 && chance(stall_percent))
        stall_left = stall_length;
      fill_req_ready <= (stall_left == 0) && chance(ready_percent);
    end
  end

endmodule
