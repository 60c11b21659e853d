package mayon_l2_pkg;

  import mayon_ref_pkg::*;

  // ONE LINE IN SERVICE
  typedef struct {
    logic [3:0] id;
    logic [45:0] address;
    logic [511:0] data;
    longint ready_cycle;
    bit next_beat;
    bit error;
    int unsigned error_beat;
  } l2_line_t;

  class mayon_l2_model;

    mayon_ref tables;

    // SETTINGS
    int buffers = 16;
    int latency_min = 6;
    int latency_max = 30;
    int beat_gap_max = 3;
    int credit_gap_max = 0;
    bit interleave = 1;
    bit noise = 0;          // drive junk beats and credits while the link is down
    int num_walkers = 16;

    int latency_for [logic [45:0]];   // fixed latency of chosen lines
    longint link_up_cycle = -1;
    longint first_credit_cycle = -1;
    longint last_request_cycle [logic [45:0]];

    // STATE
    int credits_held = 0;       // granted and not yet spent by the MMU
    l2_line_t lines[$];
    int credit_wait = 0;
    bit link_was_up = 0;
    int unsigned random_state = 32'h1234_5678;

    // STATISTICS
    longint requests = 0;
    longint lines_done = 0;
    longint credits_granted = 0;
    longint link_drops = 0;
    int max_in_service = 0;
    int errors = 0;

    // driven this cycle
    bit credit = 0;
    bit rsp_valid = 0;
    logic [3:0] rsp_id = '0;
    bit rsp_beat = 0;
    logic [255:0] rsp_data = '0;
    bit rsp_error = 0;

    function new(mayon_ref tables, int unsigned seed);
      this.tables = tables;
      random_state = seed | 32'h1;
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next_random() % unsigned'(high - low + 1));
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR l2: %s", text);
    endfunction

    function int in_service();
      return lines.size();
    endfunction

    // DRIVE, early in the cycle, with l2_link_up as registered in this cycle
    function void drive(bit link_up, longint cycle);
      credit = 0;
      rsp_valid = 0;
      rsp_id = '0;
      rsp_beat = 0;
      rsp_data = '0;
      rsp_error = 0;

      if (!link_up) begin
        if (link_was_up)
          link_drops++;
        link_was_up = 0;
        credits_held = 0;
        lines.delete();
        credit_wait = 0;
        if (noise) begin
          credit = next_random() % 2;
          rsp_valid = next_random() % 2;
          rsp_id = next_random() % 16;
          rsp_beat = next_random() % 2;
          for (int w = 0; w < 8; w++)
            rsp_data[32 * w +: 32] = next_random();
          rsp_error = next_random() % 2;
        end
        return;
      end
      if (!link_was_up) begin
        link_up_cycle = cycle;
        first_credit_cycle = -1;
      end
      link_was_up = 1;

      // credits, one per cycle up to the free buffers
      if (credits_held + lines.size() < buffers) begin
        if (credit_wait > 0) begin
          credit_wait--;
        end else begin
          credit = 1;
          if (first_credit_cycle < 0)
            first_credit_cycle = cycle;
          credits_held++;
          credits_granted++;
          credit_wait = random_range(0, credit_gap_max);
        end
      end

      // one beat per cycle
      begin
        int ready[$];
        int pick;
        for (int i = 0; i < lines.size(); i++)
          if (lines[i].ready_cycle <= cycle) begin
            ready.push_back(i);
            if (!interleave)
              break;
          end
        if (ready.size() > 0) begin
          pick = interleave ? ready[random_range(0, ready.size() - 1)] : ready[0];
          rsp_valid = 1;
          rsp_id = lines[pick].id;
          rsp_beat = lines[pick].next_beat;
          rsp_data = lines[pick].data[256 * lines[pick].next_beat +: 256];
          rsp_error = lines[pick].error && (lines[pick].error_beat == lines[pick].next_beat);
          if (!lines[pick].next_beat) begin
            lines[pick].next_beat = 1;
            lines[pick].ready_cycle = cycle + 1 + random_range(0, beat_gap_max);
          end else begin
            lines.delete(pick);
            lines_done++;
          end
        end
      end
    endfunction

    // SAMPLE, late in the cycle, the MMU outputs as the clock edge takes them
    function void sample(bit link_up, bit req_valid, logic [45:0] req_address,
                         logic [3:0] req_id, longint cycle);
      l2_line_t line;
      int unsigned beat;
      if (!req_valid)
        return;
      if (!link_up) begin
        fail($sformatf("cycle %0d: read request with l2_link_up low", cycle));
        return;
      end
      if (credits_held == 0) begin
        fail($sformatf("cycle %0d: read request id %0d without a credit", cycle, req_id));
        return;
      end
      if (req_id >= num_walkers)
        fail($sformatf("cycle %0d: read request id %0d beyond the walkers", cycle, req_id));
      foreach (lines[i])
        if (lines[i].id == req_id)
          fail($sformatf("cycle %0d: second read for id %0d while one is in service", cycle, req_id));
      credits_held--;
      requests++;
      line.id = req_id;
      line.address = req_address;
      line.data = tables.read_line(req_address);
      if (latency_for.exists(req_address))
        line.ready_cycle = cycle + latency_for[req_address];
      else
        line.ready_cycle = cycle + random_range(latency_min, latency_max);
      last_request_cycle[req_address] = cycle;
      line.next_beat = 0;
      line.error = tables.line_error(req_address, beat);
      line.error_beat = beat;
      lines.push_back(line);
      if (lines.size() > max_in_service)
        max_in_service = lines.size();
    endfunction

  endclass

endpackage
