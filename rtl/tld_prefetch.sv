// Fetches each context's chunk chains over the AXI4 read port. Tile commands
// take contexts in round-robin order, and every chain (a context's main ring
// or segment ring) follows its tails one chunk a round trip, with a call
// restarting the segment chain at its target. Reads are tracked in a 16-entry
// table whose stale bits drop the beats of stopped chains, and accepted beats
// pass through the R register to the chunk buffers and the aligner.
module tld_prefetch #(
  parameter int CONTEXTS = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        port_hold,

  input  logic                        tile_cmd_valid,
  output logic                        tile_cmd_ready,
  input  logic [39:0]                 tile_cmd_addr,
  input  logic [15:0]                 tile_cmd_tile,

  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  output logic [39:0]                 m_axi_araddr,
  output logic [3:0]                  m_axi_arid,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,
  input  logic [127:0]                m_axi_rdata,
  input  logic [3:0]                  m_axi_rid,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,

  output logic                        beat_valid,
  output logic [2:0]                  beat_context,
  output logic [7:0]                  beat_line,
  output logic [127:0]                beat_data,
  output logic                        beat_error,
  input  logic [CONTEXTS-1:0]         buffer_full_next,

  output logic                        slot_clear_valid,
  output logic [2:0]                  slot_clear_context,
  output logic [5:0]                  slot_clear_slot,
  output logic                        ring_clear_valid,
  output logic [2:0]                  ring_clear_context,
  output logic                        ring_clear_segment,
  output logic                        ring_clear_main,

  output logic [CONTEXTS-1:0]         context_valid,
  output logic [CONTEXTS-1:0][15:0]   context_tile,
  output logic [CONTEXTS-1:0][5:0]    context_offset,
  output logic [CONTEXTS-1:0]         context_busy,

  input  logic                        call_valid,
  input  logic [2:0]                  call_context,
  input  logic [39:0]                 call_address,
  input  logic                        return_valid,
  input  logic [2:0]                  return_context,
  input  logic                        end_valid,
  input  logic [2:0]                  end_context,

  input  logic                        slot_release_valid,
  input  logic [2:0]                  slot_release_context,
  input  logic                        slot_release_segment,

  output logic                        unmatched_beat
);

  // Chains are numbered {context, segment}, the order of round-robin issue
  // and the ARID bits swapped.
  localparam int CHAINS = 2 * CONTEXTS;
  localparam int ENTRIES = 16;

  // Handshakes
  logic command_ready;
  logic read_ready;
  logic command_taken;
  logic request_taken;
  logic beat_taken;

  // Context table
  logic [2:0] next_context;
  logic [2:0] next_context_next;
  logic [CONTEXTS-1:0] context_reads;
  logic [CONTEXTS-1:0] context_busy_next;

  // Chains
  logic [CHAINS-1:0] stop;
  logic [CHAINS-1:0] call_request;
  logic [CHAINS-1:0] tail_request;
  logic [CHAINS-1:0] stored_request;
  logic [CHAINS-1:0] request;
  logic [CHAINS-1:0] waiting;
  logic [CHAINS-1:0] has_room;
  logic [CHAINS-1:0] release_slot;
  logic [35:0] chain_address [CHAINS];
  logic [5:0] next_slot [CHAINS];
  logic [CONTEXTS-1:0] tile_start;

  // Ring slots: count reserved and the last one taken
  logic [5:0] main_reserved [CONTEXTS];
  logic [4:0] segment_reserved [CONTEXTS];
  logic [5:0] main_last [CONTEXTS];
  logic [3:0] segment_last [CONTEXTS];
  logic [3:0] tail_chain;
  logic tail_launch;
  logic [35:0] tail_address;

  // Issue arbiter
  logic [3:0] turn;
  logic [CHAINS-1:0] ahead;
  logic [CHAINS-1:0] grant;
  logic [3:0] grant_chain;
  logic issue;
  logic load;
  logic [CHAINS-1:0] granted;
  logic [35:0] load_address;
  logic [5:0] load_slot;

  // AR register
  logic ar_valid;
  logic [35:0] ar_address;
  logic [3:0] ar_id;
  logic [5:0] ar_slot;
  logic ar_stale;
  logic [4:0] outstanding;
  logic [4:0] outstanding_kept;

  // Read table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_stale;
  logic [3:0] entry_id [ENTRIES];
  logic [5:0] entry_slot [ENTRIES];
  logic [1:0] entry_beat [ENTRIES];
  logic [1:0] entry_count [ENTRIES];
  logic [3:0] entry_order [ENTRIES];
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] same_id;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] ar_same_id;
  logic matched;
  logic match_stale;
  logic [5:0] match_slot;
  logic [1:0] match_beat;
  logic [ENTRIES-1:0] entry_last;
  logic retire;
  logic retired;
  logic [4:0] order_count;
  logic [3:0] new_order;

  // R register
  logic beat_segment;
  logic beat_clock;

  function automatic logic [3:0] chain_of(input logic [3:0] id);
    chain_of = {id[2:0], id[3]};
  endfunction

  function automatic logic [CHAINS-1:0] lowest_chain(input logic [CHAINS-1:0] bits);
    lowest_chain = bits & (~bits + CHAINS'(1));
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] bits);
    lowest_entry = bits & (~bits + ENTRIES'(1));
  endfunction

  assign command_taken = tile_cmd_valid & tile_cmd_ready;
  assign request_taken = m_axi_arvalid & m_axi_arready;
  assign beat_taken = m_axi_rvalid & m_axi_rready;

  // Tile commands
  assign tile_cmd_ready = command_ready & ~port_hold;
  assign next_context_next = ~command_taken ? next_context
                           : (next_context == 3'(CONTEXTS - 1)) ? 3'd0
                           : next_context + 3'd1;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_reads[c] = ar_valid & (ar_id[2:0] == 3'(c));
      for (int i = 0; i < ENTRIES; i++) begin
        context_reads[c] = context_reads[c] | (entry_valid[i] & (entry_id[i][2:0] == 3'(c)));
      end
      context_busy_next[c] = tile_start[c]
                           | (context_busy[c] & (context_valid[c] | context_reads[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_context <= '0;
      command_ready <= 1'b0;
      context_valid <= '0;
      context_busy <= '0;
    end else begin
      next_context <= next_context_next;
      command_ready <= ~context_busy_next[next_context_next];
      context_busy <= context_busy_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (tile_start[c]) begin
          context_valid[c] <= 1'b1;
        end else if (end_valid & (end_context == 3'(c))) begin
          context_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (tile_start[c]) begin
        context_tile[c] <= tile_cmd_tile;
        context_offset[c] <= tile_cmd_addr[5:0];
      end
    end
  end

  // Chain stops
  // The decoder sends at most one of call, return and end a cycle.
  assign ring_clear_valid = call_valid | return_valid | end_valid;
  assign ring_clear_segment = ring_clear_valid;
  assign ring_clear_main = end_valid;
  assign ring_clear_context = call_valid ? call_context
                            : return_valid ? return_context
                            : end_context;

  always_comb begin
    stop = '0;
    call_request = '0;
    release_slot = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      stop[2 * c] = end_valid & (end_context == 3'(c));
      stop[2 * c + 1] = stop[2 * c]
                      | (call_valid & (call_context == 3'(c)))
                      | (return_valid & (return_context == 3'(c)));
      call_request[2 * c + 1] = call_valid & (call_context == 3'(c));
      release_slot[2 * c] = slot_release_valid & ~slot_release_segment & (slot_release_context == 3'(c));
      release_slot[2 * c + 1] = slot_release_valid & slot_release_segment & (slot_release_context == 3'(c));
    end
  end

  // Tail of a live beat
  assign tail_chain = {beat_context, beat_segment};
  assign tail_launch = beat_valid & (beat_line[1:0] == 2'b11) & ~beat_error & ~beat_data[64];
  assign tail_address = {beat_data[103:70], 2'b11};

  // Requests
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      tile_start[c] = command_taken & (next_context == 3'(c));
      has_room[2 * c] = main_reserved[c] < 6'd48;
      has_room[2 * c + 1] = segment_reserved[c] < 5'd16;
      next_slot[2 * c] = (main_last[c] == 6'd47) ? 6'd0 : main_last[c] + 6'd1;
      next_slot[2 * c + 1] = stop[2 * c + 1] ? 6'd48 : {2'b11, segment_last[c] + 4'd1};
    end
    for (int r = 0; r < CHAINS; r++) begin
      tail_request[r] = tail_launch & (tail_chain == 4'(r)) & ~stop[r];
      stored_request[r] = waiting[r] & ~stop[r];
      request[r] = ((stored_request[r] | tail_request[r]) & has_room[r]) | call_request[r];
    end
  end

  // Issue arbiter
  // Round robin from chain number turn. A request waits while the AR
  // register is busy or 16 reads are out.
  always_comb begin
    for (int r = 0; r < CHAINS; r++) begin
      ahead[r] = 4'(r) >= turn;
    end
    if (|(request & ahead)) begin
      grant = lowest_chain(request & ahead);
    end else begin
      grant = lowest_chain(request);
    end
    grant_chain = '0;
    load_address = '0;
    load_slot = '0;
    for (int r = 0; r < CHAINS; r++) begin
      if (grant[r]) begin
        grant_chain = grant_chain | 4'(r);
        load_slot = load_slot | next_slot[r];
      end
      if (grant[r] & stored_request[r]) begin
        load_address = load_address | chain_address[r];
      end
    end
    if (|(grant & tail_request)) begin
      load_address = load_address | tail_address;
    end
    if (|(grant & call_request)) begin
      load_address = load_address | call_address[39:4];
    end
  end

  // The AR data registers follow the arbiter whenever the AR register is
  // free, so that the request OR stays off their enables.
  assign issue = (~ar_valid | request_taken) & ~outstanding[4];
  assign load = issue & (|request);
  assign granted = grant & {CHAINS{issue}};
  assign outstanding_kept = outstanding - 5'(retired);

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else if (load) begin
      turn <= grant_chain + 4'd1;
    end
  end

  // Chain state
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      for (int r = 0; r < CHAINS; r++) begin
        waiting[r] <= (stored_request[r] | tail_request[r] | call_request[r]) & ~granted[r];
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (tile_start[c]) begin
          waiting[2 * c] <= 1'b1;
        end
      end
    end
  end

  // Slot reservation
  // A ring restarts empty at a tile start or a stop, except for the call's
  // own request when it issues at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        main_reserved[c] <= '0;
        segment_reserved[c] <= '0;
        main_last[c] <= 6'd47;
        segment_last[c] <= 4'd15;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (granted[2 * c]) begin
          main_last[c] <= next_slot[2 * c];
        end else if (stop[2 * c] | tile_start[c]) begin
          main_last[c] <= 6'd47;
        end
        if (stop[2 * c] | tile_start[c]) begin
          main_reserved[c] <= {5'd0, granted[2 * c]};
        end else if (granted[2 * c] & ~release_slot[2 * c]) begin
          main_reserved[c] <= main_reserved[c] + 6'd1;
        end else if (~granted[2 * c] & release_slot[2 * c] & (main_reserved[c] != 6'd0)) begin
          main_reserved[c] <= main_reserved[c] - 6'd1;
        end

        if (granted[2 * c + 1]) begin
          segment_last[c] <= next_slot[2 * c + 1][3:0];
        end else if (stop[2 * c + 1] | tile_start[c]) begin
          segment_last[c] <= 4'd15;
        end
        if (stop[2 * c + 1] | tile_start[c]) begin
          segment_reserved[c] <= {4'd0, granted[2 * c + 1]};
        end else if (granted[2 * c + 1] & ~release_slot[2 * c + 1]) begin
          segment_reserved[c] <= segment_reserved[c] + 5'd1;
        end else if (~granted[2 * c + 1] & release_slot[2 * c + 1] & (segment_reserved[c] != 5'd0)) begin
          segment_reserved[c] <= segment_reserved[c] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < CHAINS; r++) begin
      if (r % 2 == 0 && tile_start[r / 2]) begin
        chain_address[r] <= tile_cmd_addr[39:4];
      end else if (call_request[r]) begin
        chain_address[r] <= call_address[39:4];
      end else if (tail_request[r]) begin
        chain_address[r] <= tail_address;
      end
    end
  end

  // AR register
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
      outstanding <= '0;
      retired <= 1'b0;
      slot_clear_valid <= 1'b0;
    end else begin
      if (load) begin
        ar_valid <= 1'b1;
      end else if (request_taken) begin
        ar_valid <= 1'b0;
      end
      // A retired read leaves the count one cycle late, off the R path,
      // and the late load only selects between two sums.
      retired <= retire;
      if (load) begin
        outstanding <= outstanding_kept + 5'd1;
      end else begin
        outstanding <= outstanding_kept;
      end
      slot_clear_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_address <= load_address;
      ar_id <= {grant_chain[0], grant_chain[3:1]};
      ar_slot <= load_slot;
      slot_clear_context <= grant_chain[3:1];
      slot_clear_slot <= load_slot;
    end
    ar_stale <= ~load & (ar_stale | stop[chain_of(ar_id)]);
  end

  assign m_axi_arvalid = ar_valid & ~port_hold;
  assign m_axi_araddr = {ar_address, 4'd0};
  assign m_axi_arid = ar_id;
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd2;

  // Read table match
  // A beat belongs to the entry of its ID that has no older entry of that ID.
  always_comb begin
    match_stale = 1'b0;
    match_slot = '0;
    match_beat = '0;
    order_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      same_id[i] = entry_valid[i] & (entry_id[i] == m_axi_rid);
      match[i] = same_id[i] & (entry_order[i] == 4'd0);
      entry_last[i] = entry_count[i] == 2'd3;
      ar_same_id[i] = entry_valid[i] & (entry_id[i] == ar_id);
      order_count = order_count + 5'(ar_same_id[i]);
      if (match[i]) begin
        match_stale = match_stale | entry_stale[i];
        match_slot = match_slot | entry_slot[i];
        match_beat = match_beat | entry_beat[i];
      end
    end
    matched = |match;
    retire = beat_taken & (|(match & entry_last));
    // The retire select comes last, since it waits for the R match.
    if (beat_taken & (|(match & entry_last & ar_same_id))) begin
      new_order = 4'(order_count - 5'd1);
    end else begin
      new_order = 4'(order_count);
    end
    free_entry = lowest_entry(~entry_valid);
    allocate = free_entry & {ENTRIES{request_taken}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (beat_taken & match[i] & entry_last[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_stale[i] <= ar_stale | stop[chain_of(ar_id)];
        entry_id[i] <= ar_id;
        entry_slot[i] <= ar_slot;
        entry_beat[i] <= ar_address[1:0];
        entry_count[i] <= '0;
        entry_order[i] <= new_order;
      end else begin
        entry_stale[i] <= entry_stale[i] | stop[chain_of(entry_id[i])];
        if (beat_taken & match[i]) begin
          entry_beat[i] <= entry_beat[i] + 2'd1;
          entry_count[i] <= entry_count[i] + 2'd1;
        end
        if (retire & same_id[i] & ~match[i]) begin
          entry_order[i] <= entry_order[i] - 4'd1;
        end
      end
    end
  end

  // R register
  assign m_axi_rready = read_ready & ~port_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      beat_valid <= 1'b0;
      unmatched_beat <= 1'b0;
    end else begin
      read_ready <= ~|buffer_full_next;
      beat_valid <= beat_taken & matched & ~match_stale & ~stop[chain_of(m_axi_rid)];
      unmatched_beat <= beat_taken & ~matched;
    end
  end

  // The R register changes only on a handshake, which the chunk buffers
  // rely on while they hold a beat back.
  tld_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_taken),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_context <= m_axi_rid[2:0];
    beat_segment <= m_axi_rid[3];
    beat_line <= {match_slot, match_beat};
    beat_data <= m_axi_rdata;
    beat_error <= m_axi_rresp != 2'b00;
  end

endmodule
