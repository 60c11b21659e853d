package mayon_ref_pkg;

  import mayon_pkg::*;

  // ONE STORED PTE VERSION
  typedef struct packed {
    int unsigned epoch;
    logic [63:0] value;
  } pte_version_t;

  // PTE FIELDS
  function automatic logic [63:0] pte_leaf(logic [39:0] ppn, logic [6:0] perm);
    logic [63:0] pte;
    pte = '0;
    pte[0] = 1'b1;
    for (int k = 0; k < 7; k++)
      pte[1 + k] = perm[6 - k];
    pte[49:10] = ppn;
    return pte;
  endfunction

  function automatic logic [63:0] pte_pointer(logic [39:0] table_ppn);
    logic [63:0] pte;
    pte = '0;
    pte[0] = 1'b1;
    pte[49:10] = table_ppn;
    return pte;
  endfunction

  function automatic string xlate_text(xlate_t value);
    return $sformatf("ppn %010h perm %02h fault %0d", value.ppn, value.perm, value.fault);
  endfunction

  // ONE ACCEPTED LOOKUP
  class lookup_record;
    logic [35:0] vpn;
    logic [15:0] asid;
    longint accept_cycle;
    int unsigned epoch_low;
    int root_index;              // first entry of the root log that may serve it
    logic [39:0] roots[$];       // roots cached for its ASID when accepted
    bit zombie = 0;              // caught by a core reset, so a response is optional
    longint zombie_until = 0;
    bit window = 0;              // accepted in the throughput window
    bit overdue = 0;
  endclass

  // PREDICTOR FOR LOOKUPS ISSUED ONE AT A TIME
  // Valid for one ASID, level-3 pages whose whole line is valid, and
  // prefetch enabled; each lookup is finished before the next starts.
  class predictor_model;
    int counter [15];              // distance d at index d + 7
    int leaf_count = 0;
    int leaves = 0;                // demand walks, one TLB fill each
    int fills = 0;                 // neighbours written into the prefetch buffer
    bit tlb [logic [35:0]];
    logic [35:0] buffer_vpn [512];
    bit buffer_valid [512];
    int buffer_distance [512];

    function new();
      reset_counters();
      leaf_count = 0;
      foreach (buffer_valid[i])
        buffer_valid[i] = 0;
    endfunction

    function void reset_counters();
      foreach (counter[i])
        counter[i] = 4;
    endfunction

    // returns 1 when the lookup is a prefetch hit
    function int lookup(logic [35:0] vpn);
      int slot;
      bit forced;
      if (tlb.exists(vpn))
        return 0;
      slot = int'(vpn[8:0]);
      if (buffer_valid[slot] && buffer_vpn[slot] == vpn) begin
        int d;
        d = buffer_distance[slot];
        if (counter[d + 7] < 15)
          counter[d + 7]++;
        if (counter[d + 7] == 15)
          foreach (counter[i])
            counter[i] = counter[i] >> 1;
        return 1;
      end
      tlb[vpn] = 1;
      leaves++;
      forced = (leaf_count == 0);
      leaf_count = (leaf_count + 1) % 15;
      for (int j = 0; j < 8; j++) begin
        int d;
        logic [35:0] neighbour;
        d = j - int'(vpn[2:0]);
        if (d == 0)
          continue;
        if (forced || counter[d + 7] >= 4) begin
          neighbour = {vpn[35:3], 3'(j)};
          buffer_vpn[int'(neighbour[8:0])] = neighbour;
          buffer_valid[int'(neighbour[8:0])] = 1;
          buffer_distance[int'(neighbour[8:0])] = d;
          fills++;
        end
      end
      return 0;
    endfunction
  endclass

  class mayon_ref;

    // Every PTE keeps its older versions, so a lookup that raced a table
    // change can be checked against any state the walker may have read.
    pte_version_t memory[logic [48:0]][$];
    int unsigned error_beat[logic [45:0]];   // 0 or 1: beat that carries l2_rsp_error
    int unsigned epoch = 0;

    logic [39:0] next_table = 40'h00_0010_0000;
    logic [39:0] tables[string];

    // MEMORY
    function void write_pte(logic [39:0] table_ppn, logic [8:0] index, logic [63:0] value);
      logic [48:0] address;
      pte_version_t version;
      address = {table_ppn, index};
      version.epoch = epoch;
      version.value = value;
      if (memory.exists(address) && memory[address].size() > 0 &&
          memory[address][$].epoch == epoch)
        memory[address][$] = version;
      else
        memory[address].push_back(version);
    endfunction

    function logic [63:0] read_pte(logic [48:0] address, int unsigned at_epoch);
      if (!memory.exists(address))
        return '0;
      for (int i = memory[address].size() - 1; i >= 0; i--)
        if (memory[address][i].epoch <= at_epoch)
          return memory[address][i].value;
      return '0;
    endfunction

    function logic [511:0] read_line(logic [45:0] line_address);
      logic [511:0] line;
      for (int j = 0; j < 8; j++)
        line[64 * j +: 64] = read_pte({line_address, j[2:0]}, epoch);
      return line;
    endfunction

    function void new_epoch();
      epoch++;
    endfunction

    function void set_line_error(logic [45:0] line_address, int unsigned beat);
      error_beat[line_address] = beat;
    endfunction

    function bit line_error(logic [45:0] line_address, output int unsigned beat);
      beat = 0;
      if (!error_beat.exists(line_address))
        return 0;
      beat = error_beat[line_address];
      return 1;
    endfunction

    // TABLE BUILDING
    function logic [39:0] new_table();
      logic [39:0] table_ppn;
      table_ppn = next_table;
      next_table = next_table + 40'd1;
      return table_ppn;
    endfunction

    // Walks the tree from root down to the table at level, making pointers
    // where none exist yet. A slot already holding something else is kept.
    function logic [39:0] table_for(logic [39:0] root, logic [35:0] vpn, int level);
      logic [39:0] table_ppn;
      logic [63:0] pte;
      table_ppn = root;
      for (int k = 0; k < level; k++) begin
        logic [8:0] index;
        index = vpn[35 - 9 * k -: 9];
        pte = read_pte({table_ppn, index}, epoch);
        if (pte[0] && !pte[1] && !pte[2] && !pte[3]) begin
          table_ppn = pte[49:10];
        end else begin
          logic [39:0] child;
          child = new_table();
          write_pte(table_ppn, index, pte_pointer(child));
          table_ppn = child;
        end
      end
      return table_ppn;
    endfunction

    function void map_pte(logic [39:0] root, logic [35:0] vpn, int level, logic [63:0] pte);
      logic [39:0] table_ppn;
      table_ppn = table_for(root, vpn, level);
      write_pte(table_ppn, vpn[35 - 9 * level -: 9], pte);
    endfunction

    function void map_page(logic [39:0] root, logic [35:0] vpn, logic [39:0] ppn, logic [6:0] perm);
      map_pte(root, vpn, 3, pte_leaf(ppn, perm));
    endfunction

    function logic [45:0] leaf_line(logic [39:0] root, logic [35:0] vpn);
      logic [39:0] table_ppn;
      table_ppn = table_for(root, vpn, 3);
      return {table_ppn, vpn[8:3]};
    endfunction

    function logic [45:0] line_at(logic [39:0] root, logic [35:0] vpn, int level);
      logic [39:0] table_ppn;
      table_ppn = table_for(root, vpn, level);
      return {table_ppn, vpn[35 - 9 * level -: 6]};
    endfunction

    // TRANSLATION
    function xlate_t translate(logic [39:0] root, logic [35:0] vpn, int unsigned at_epoch);
      xlate_t result;
      logic [39:0] table_ppn;
      int unsigned beat;
      result = '0;
      table_ppn = root;
      for (int level = 0; level < 4; level++) begin
        logic [8:0] index;
        logic [48:0] address;
        logic [63:0] pte;
        logic valid, read, write, execute;
        logic [39:0] mask;
        index = vpn[35 - 9 * level -: 9];
        address = {table_ppn, index};
        if (line_error(address[48:3], beat)) begin
          result.fault = FAULT_ACCESS;
          return result;
        end
        pte = read_pte(address, at_epoch);
        valid = pte[0];
        read = pte[1];
        write = pte[2];
        execute = pte[3];
        if (!valid || (write && !read)) begin
          result.fault = FAULT_PAGE;
          return result;
        end
        if (read || execute) begin
          mask = '0;
          if (level < 3) begin
            mask = (40'd1 << (9 * (3 - level))) - 40'd1;
            if ((pte[49:10] & mask) != '0) begin
              result.fault = FAULT_PAGE;
              return result;
            end
          end
          result.ppn = (pte[49:10] & ~mask) | ({4'b0, vpn} & mask);
          for (int k = 0; k < 7; k++)
            result.perm[6 - k] = pte[1 + k];
          result.fault = FAULT_NONE;
          return result;
        end
        if (level == 3) begin
          result.fault = FAULT_PAGE;
          return result;
        end
        table_ppn = pte[49:10];
      end
      return result;
    endfunction

    // LEGAL OUTCOMES
    // A response is legal when some root that the lookup's ASID may have
    // used, at some table version between the lookup's oldest cached state
    // and its response, gives exactly this answer. Global entries may answer
    // for any ASID, so the roots of other ASIDs count when the PTE has G set.
    function bit legal(logic [35:0] vpn, logic [39:0] roots[$], logic [39:0] global_roots[$],
                       int unsigned epoch_low, int unsigned epoch_high, xlate_t got,
                       output string expected);
      xlate_t want;
      expected = "";
      for (int r = 0; r < roots.size(); r++)
        for (int unsigned e = epoch_low; e <= epoch_high; e++) begin
          want = translate(roots[r], vpn, e);
          if (want == got)
            return 1;
          if (expected.len() < 200)
            expected = {expected, " {", xlate_text(want), "}"};
        end
      for (int r = 0; r < global_roots.size(); r++)
        for (int unsigned e = epoch_low; e <= epoch_high; e++) begin
          want = translate(global_roots[r], vpn, e);
          if (want.fault == FAULT_NONE && want.perm[PERM_G] && want == got)
            return 1;
        end
      return 0;
    endfunction

  endclass

endpackage
