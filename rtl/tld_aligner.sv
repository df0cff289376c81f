// Byte aligner. It follows the active context's chain through its ring slots
// and keeps a byte queue that starts at the current record, with chunk tails
// taken out. Each cycle one line, read from a buffer pair or taken from the R
// register, is placed behind the queued bytes and the decoder's advance then
// shifts the queue. A second line set preloads the next context's first lines
// and replaces the queue at the edge that ends a tile.
module tld_aligner #(
  parameter int CONTEXTS = 8
) (
  input  logic                       clk,
  input  logic                       reset,

  // buffer pairs
  output logic [CONTEXTS-1:0]        read_valid,
  output logic [7:0]                 read_line,
  input  logic [CONTEXTS-1:0][127:0] read_data,
  input  logic [CONTEXTS-1:0][255:0] line_valid,
  input  logic [CONTEXTS-1:0][255:0] line_error,
  input  logic [CONTEXTS-1:0]        buffer_full,

  // R register
  input  logic                       beat_valid,
  input  logic [2:0]                 beat_context,
  input  logic [7:0]                 beat_line,
  input  logic [127:0]               beat_data,
  input  logic                       beat_error,

  // slot reservations
  input  logic                       slot_clear_valid,
  input  logic [2:0]                 slot_clear_context,
  input  logic [5:0]                 slot_clear_slot,

  // context table
  input  logic [CONTEXTS-1:0]        context_valid,
  input  logic [CONTEXTS-1:0][15:0]  context_tile,
  input  logic [CONTEXTS-1:0][5:0]   context_offset,

  output logic                       slot_release_valid,
  output logic [2:0]                 slot_release_context,
  output logic                       slot_release_segment,

  // window
  output logic                       window_valid,
  output logic [255:0]               window_data,
  output logic [5:0]                 window_bytes,
  output logic                       window_end,
  output logic                       window_end_error,
  output logic [31:0]                window_error,
  output logic                       window_segment,
  output logic                       window_target,
  output logic [2:0]                 window_context,
  output logic [15:0]                window_tile,
  output logic                       window_offset_error,

  // decoder
  input  logic                       advance_valid,
  input  logic [4:0]                 advance_bytes,
  input  logic                       advance_end,
  input  logic                       call_valid,
  input  logic [5:0]                 call_offset,
  input  logic                       return_valid
);

  localparam int QUEUE = 64;
  localparam int PRELOAD = 48;
  localparam logic [5:0] PAYLOAD = 6'd56;

  function automatic logic [5:0] ring_next(input logic [5:0] slot, input logic segment);
    if (segment) begin
      ring_next = (slot == 6'd63) ? 6'd48 : slot + 6'd1;
    end else begin
      ring_next = (slot == 6'd47) ? 6'd0 : slot + 6'd1;
    end
  endfunction

  function automatic logic [2:0] context_after(input logic [2:0] number);
    context_after = (number == 3'(CONTEXTS - 1)) ? 3'd0 : number + 3'd1;
  endfunction

  // Active set
  logic                    live;
  logic [2:0]              active;
  logic [QUEUE-1:0][7:0]   queue;
  logic [QUEUE-1:0]        queue_error;
  logic [6:0]              queue_bytes;
  logic [5:0]              fetch_slot;
  logic [1:0]              fetch_beat;
  logic [3:0]              fetch_skip;
  logic                    fetch_ended;
  logic                    fetch_ended_error;
  logic [63:0]             slot_stale;
  logic [5:0]              start_slot;
  logic [5:0]              start_offset;
  logic [5:0]              return_slot;
  logic [5:0]              return_offset;
  logic                    in_segment;
  logic                    at_target;
  logic                    offset_error;
  logic [15:0]             tile;

  // Preload set
  logic                    preload_started;
  logic [PRELOAD-1:0][7:0] preload;
  logic [PRELOAD-1:0]      preload_error;
  logic [5:0]              preload_bytes;
  logic [5:0]              preload_slot;
  logic [1:0]              preload_beat;
  logic [3:0]              preload_skip;
  logic                    preload_ended;
  logic                    preload_ended_error;
  logic [5:0]              preload_offset;
  logic                    preload_offset_error;
  logic [15:0]             preload_tile;

  // Read in flight
  logic                    pending_valid;
  logic                    pending_preload;
  logic [CONTEXTS-1:0]     pending_context;
  logic                    pending_tail;
  logic [3:0]              pending_skip;
  logic                    pending_error;

  logic                    release_valid;
  logic [2:0]              release_context;
  logic                    release_segment;

  // Read choice
  logic [2:0]              load_context;
  logic                    active_fetching;
  logic [4:0]              pending_bytes;
  logic [4:0]              active_incoming;
  logic                    active_room;
  logic                    active_wants;
  logic [4:0]              preload_incoming;
  logic                    preload_wants;
  logic [7:0]              active_line;
  logic [7:0]              preload_line;
  logic                    active_ready;
  logic                    active_line_error;
  logic                    preload_ready;
  logic                    preload_line_error;
  logic                    bypass;
  logic                    fetch_active;
  logic                    fetch_preload;

  // Arrival and placement
  logic                    arrive_active;
  logic                    arrive_preload;
  logic [127:0]            arrival_line;
  logic                    arrival_error;
  logic                    arrival_tail;
  logic [3:0]              arrival_skip;
  logic [4:0]              arrival_bytes;
  logic                    arrival_closes;
  logic [6:0]              place_base;
  logic [6:0]              place_amount;
  logic [80*8-1:0]         place_wide;
  logic [QUEUE-1:0][7:0]   placed;
  logic [QUEUE-1:0][7:0]   queue_fill;
  logic [QUEUE-1:0]        queue_fill_error;
  logic [PRELOAD-1:0][7:0] preload_fill;
  logic [PRELOAD-1:0]      preload_fill_error;

  // Advance
  logic [18:0]             length_is;
  logic [QUEUE-1:0][7:0]   queue_shifted;
  logic [QUEUE-1:0]        queue_shifted_error;
  logic [6:0]              queue_bytes_held;
  logic [6:0]              queue_bytes_taken;
  logic [6:0]              queue_bytes_after;
  logic [5:0]              window_bytes_held;
  logic [5:0]              window_bytes_taken;
  logic [5:0]              preload_bytes_after;
  logic [6:0]              start_sum;
  logic                    start_sum_cross;
  logic                    start_cross;
  logic                    swap;
  logic                    take_shifted;
  logic                    take_held;
  logic [QUEUE-1:0][7:0]   queue_next;
  logic [QUEUE-1:0]        queue_next_error;

  // Fetch pointers after this cycle
  logic [5:0]              fetch_slot_after;
  logic [1:0]              fetch_beat_after;
  logic [3:0]              fetch_skip_after;
  logic [5:0]              preload_slot_after;
  logic [1:0]              preload_beat_after;
  logic [3:0]              preload_skip_after;
  logic                    fetch_ended_after;
  logic                    fetch_ended_error_after;
  logic                    preload_ended_after;
  logic                    preload_ended_error_after;
  logic [63:0]             slot_cleared;

  // Window
  assign window_valid = live;
  assign window_context = active;
  assign window_end = fetch_ended;
  assign window_end_error = fetch_ended_error;
  assign window_segment = in_segment;
  assign window_target = at_target;
  assign window_tile = tile;
  assign window_offset_error = offset_error;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      window_data[8*j +: 8] = queue[j];
    end
    window_error = queue_error[31:0];
  end

  // Read choice
  // The active set reads while its bytes, with the line that arrives in this
  // cycle, leave room for one more line. The preload set reads whenever the
  // active set does not ask for the port, which includes the cycles in which
  // the active queue is full. It must not wait for the active chain to end,
  // because a last chunk that holds little more than the end record keeps the
  // active set fetching at the decoder's pace until the end record itself.
  assign load_context = live ? context_after(active) : active;
  assign active_fetching = live & ~fetch_ended & ~offset_error;
  assign pending_bytes = (pending_tail ? 5'd8 : 5'd16) - {1'b0, pending_skip};
  assign active_incoming = (pending_valid & ~pending_preload) ? pending_bytes : 5'd0;
  assign active_room = queue_bytes + {2'b00, active_incoming} <= 7'd48;
  assign active_wants = active_fetching & active_room & ~slot_stale[fetch_slot];

  assign preload_incoming = (pending_valid & pending_preload) ? pending_bytes : 5'd0;
  assign preload_wants = preload_started & ~preload_ended & ~preload_offset_error
                       & ({1'b0, preload_bytes} + {2'b00, preload_incoming} <= 7'd32);

  assign active_line = {fetch_slot, fetch_beat};
  assign preload_line = {preload_slot, preload_beat};

  // Each set looks up its own line, so neither lookup waits for the choice.
  // The preload set holds at most 48 bytes and never reads past slot 1, so
  // its lookup covers the first eight lines only. A pair whose write buffer
  // holds a beat gets the port for a cycle, since the R channel waits on
  // that buffer.
  always_comb begin
    active_ready = 1'b0;
    active_line_error = 1'b0;
    preload_ready = 1'b0;
    preload_line_error = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (active == 3'(c)) begin
        active_ready = line_valid[c][active_line] & ~buffer_full[c];
        active_line_error = line_error[c][active_line];
      end
      if (load_context == 3'(c)) begin
        preload_ready = line_valid[c][preload_line[2:0]] & ~buffer_full[c];
        preload_line_error = line_error[c][preload_line[2:0]];
      end
    end
  end

  // The preload lookup relies on this bound.
  always_ff @(posedge clk) begin
    if (~reset & preload_started) begin
      assert (preload_slot <= 6'd1);
    end
  end

  // A live beat in the R register is a fresh copy even of a stale slot.
  assign bypass = active_fetching & active_room & ~pending_valid & beat_valid
                & (beat_context == active) & (beat_line == active_line);
  assign fetch_active = active_wants & ~bypass & active_ready;
  assign fetch_preload = ~active_wants & preload_wants & preload_ready;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      read_valid[c] = (fetch_active & (active == 3'(c))) | (fetch_preload & (load_context == 3'(c)));
    end
  end

  assign read_line = active_wants ? active_line : preload_line;

  // Arrival
  // A read that passed the chain's last tail is dropped on arrival. Only the
  // pair that was read drives the line, since an idle macro's output is
  // unknown.
  assign arrive_active = bypass | (pending_valid & ~pending_preload & ~fetch_ended);
  assign arrive_preload = pending_valid & pending_preload & ~preload_ended;

  always_comb begin
    arrival_line = beat_data & {128{~pending_valid}};
    for (int c = 0; c < CONTEXTS; c++) begin
      arrival_line = arrival_line | (read_data[c] & {128{pending_context[c]}});
    end
  end

  assign arrival_error = pending_valid ? pending_error : beat_error;
  assign arrival_tail = pending_valid ? pending_tail : (fetch_beat == 2'd3);
  assign arrival_skip = pending_valid ? pending_skip : fetch_skip;
  assign arrival_bytes = (arrival_tail ? 5'd8 : 5'd16) - {1'b0, arrival_skip};
  assign arrival_closes = arrival_tail & (arrival_line[64] | arrival_error);

  // Placement
  // The line goes to byte (count - skip), which is below 0 for a first line
  // with skipped bytes, so it is shifted into a word that starts 16 bytes
  // lower and the queue takes bytes 16 to 79 of it.
  assign place_base = (pending_valid & pending_preload) ? {1'b0, preload_bytes} : queue_bytes;
  assign place_amount = place_base + 7'd16 - {3'b000, arrival_skip};
  assign place_wide = {512'd0, arrival_line} << {place_amount, 3'b000};

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      placed[j] = place_wide[8*(j+16) +: 8];
      queue_fill[j] = (7'(j) < queue_bytes) ? queue[j] : placed[j];
      queue_fill_error[j] = (7'(j) < queue_bytes) ? queue_error[j] : arrival_error;
    end
    for (int j = 0; j < PRELOAD; j++) begin
      preload_fill[j] = (6'(j) < preload_bytes) ? preload[j] : placed[j];
      preload_fill_error[j] = (6'(j) < preload_bytes) ? preload_error[j] : arrival_error;
    end
  end

  // Advance
  // The queue shifts by the record length, which the header gives early; a
  // record is 1 to 7, 9, 10, 13, 14, 17 or 18 bytes, so each byte picks from
  // 13 places. The late take and swap only choose among shifted, held and
  // preload bytes, and the counts are formed both ways.
  always_comb begin
    length_is = '0;
    length_is[advance_bytes] = 1'b1;
    for (int j = 0; j < QUEUE; j++) begin
      queue_shifted[j] = '0;
      queue_shifted_error[j] = 1'b0;
      for (int k = 1; k <= 18; k++) begin
        if (k != 8 && k != 11 && k != 12 && k != 15 && k != 16 && j + k < QUEUE) begin
          queue_shifted[j] = queue_shifted[j] | (queue_fill[j+k] & {8{length_is[k]}});
          queue_shifted_error[j] = queue_shifted_error[j] | (queue_fill_error[j+k] & length_is[k]);
        end
      end
    end
  end

  assign queue_bytes_held = queue_bytes + (arrive_active ? {2'b00, arrival_bytes} : 7'd0);
  assign queue_bytes_taken = queue_bytes_held - {2'b00, advance_bytes};
  assign queue_bytes_after = advance_valid ? queue_bytes_taken : queue_bytes_held;
  assign window_bytes_held = (queue_bytes_held > 7'd32) ? 6'd32 : queue_bytes_held[5:0];
  assign window_bytes_taken = (queue_bytes_taken > 7'd32) ? 6'd32 : queue_bytes_taken[5:0];
  assign preload_bytes_after = preload_bytes + (arrive_preload ? {1'b0, arrival_bytes} : 6'd0);

  assign start_sum = {1'b0, start_offset} + {2'b00, advance_bytes};
  assign start_sum_cross = start_sum >= {1'b0, PAYLOAD};
  assign start_cross = advance_valid & start_sum_cross;

  // An end record or an error swaps in the preload set at the same edge; so
  // does a preload set that has started while the active set is empty.
  assign swap = advance_end | (~live & preload_started);
  assign take_shifted = advance_valid & ~swap;
  assign take_held = ~advance_valid & ~swap;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      queue_next[j] = (queue_shifted[j] & {8{take_shifted}}) | (queue_fill[j] & {8{take_held}});
      queue_next_error[j] = (queue_shifted_error[j] & take_shifted) | (queue_fill_error[j] & take_held);
      if (j < PRELOAD) begin
        queue_next[j] = queue_next[j] | (preload_fill[j] & {8{swap}});
        queue_next_error[j] = queue_next_error[j] | (preload_fill_error[j] & swap);
      end
    end
  end

  // Fetch pointers
  always_comb begin
    fetch_slot_after = fetch_slot;
    fetch_beat_after = fetch_beat;
    fetch_skip_after = fetch_skip;
    if (fetch_active | bypass) begin
      fetch_beat_after = fetch_beat + 2'd1;
      fetch_skip_after = '0;
      if (fetch_beat == 2'd3) begin
        fetch_slot_after = ring_next(fetch_slot, in_segment);
      end
    end
    preload_slot_after = preload_slot;
    preload_beat_after = preload_beat;
    preload_skip_after = preload_skip;
    if (fetch_preload) begin
      preload_beat_after = preload_beat + 2'd1;
      preload_skip_after = '0;
      if (preload_beat == 2'd3) begin
        preload_slot_after = ring_next(preload_slot, 1'b0);
      end
    end
  end

  assign fetch_ended_after = fetch_ended | (arrive_active & arrival_closes);
  assign fetch_ended_error_after = fetch_ended_error | (arrive_active & arrival_tail & arrival_error);
  assign preload_ended_after = preload_ended | (arrive_preload & arrival_closes);
  assign preload_ended_error_after = preload_ended_error | (arrive_preload & arrival_tail & arrival_error);

  // Stale slots
  // A released slot keeps its line-valid bits until the prefetcher reserves
  // it again, so it is not read until its clear has been seen.
  always_comb begin
    slot_cleared = '0;
    if (slot_clear_valid & (slot_clear_context == active)) begin
      slot_cleared[slot_clear_slot] = 1'b1;
    end
  end

  // Queue and active set
  always_ff @(posedge clk) begin
    queue <= queue_next;
    queue_error <= queue_next_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 1'b0;
      active <= '0;
      queue_bytes <= '0;
      window_bytes <= '0;
      fetch_ended <= 1'b0;
      slot_stale <= '0;
      in_segment <= 1'b0;
      at_target <= 1'b0;
      offset_error <= 1'b0;
    end else if (swap) begin
      live <= preload_started;
      active <= load_context;
      queue_bytes <= {1'b0, preload_bytes_after};
      window_bytes <= (preload_bytes_after > 6'd32) ? 6'd32 : preload_bytes_after;
      fetch_ended <= preload_ended_after;
      slot_stale <= '0;
      in_segment <= 1'b0;
      at_target <= 1'b0;
      offset_error <= preload_offset_error;
    end else if (call_valid) begin
      queue_bytes <= '0;
      window_bytes <= '0;
      fetch_ended <= 1'b0;
      slot_stale <= {16'd0, slot_stale[47:0] & ~slot_cleared[47:0]};
      in_segment <= 1'b1;
      at_target <= 1'b1;
    end else if (return_valid) begin
      queue_bytes <= '0;
      window_bytes <= '0;
      fetch_ended <= 1'b0;
      slot_stale <= {16'd0, slot_stale[47:0] & ~slot_cleared[47:0]};
      in_segment <= 1'b0;
    end else begin
      queue_bytes <= queue_bytes_after;
      window_bytes <= advance_valid ? window_bytes_taken : window_bytes_held;
      fetch_ended <= fetch_ended_after;
      slot_stale <= (slot_stale & ~slot_cleared)
                  | ({64{start_cross & ~advance_end}} & (64'd1 << start_slot));
      at_target <= at_target & ~advance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      fetch_slot <= preload_slot_after;
      fetch_beat <= preload_beat_after;
      fetch_skip <= preload_skip_after;
      fetch_ended_error <= preload_ended_error_after;
      start_slot <= '0;
      start_offset <= preload_offset;
      tile <= preload_tile;
    end else if (call_valid) begin
      fetch_slot <= 6'd48;
      fetch_beat <= call_offset[5:4];
      fetch_skip <= call_offset[3:0];
      fetch_ended_error <= 1'b0;
      start_slot <= 6'd48;
      start_offset <= call_offset;
      return_slot <= start_slot;
      return_offset <= start_offset;
    end else if (return_valid) begin
      fetch_slot <= return_slot;
      fetch_beat <= return_offset[5:4];
      fetch_skip <= return_offset[3:0];
      fetch_ended_error <= 1'b0;
      start_slot <= return_slot;
      start_offset <= return_offset;
    end else begin
      fetch_slot <= fetch_slot_after;
      fetch_beat <= fetch_beat_after;
      fetch_skip <= fetch_skip_after;
      fetch_ended_error <= fetch_ended_error_after;
      if (start_cross) begin
        start_slot <= ring_next(start_slot, in_segment);
      end
      if (advance_valid) begin
        start_offset <= start_sum_cross ? 6'(start_sum - {1'b0, PAYLOAD}) : start_sum[5:0];
      end
    end
  end

  // Preload set
  always_ff @(posedge clk) begin
    preload <= preload_fill;
    preload_error <= preload_fill_error;
  end

  always_ff @(posedge clk) begin
    if (reset | swap) begin
      preload_started <= 1'b0;
      preload_bytes <= '0;
      preload_ended <= 1'b0;
    end else if (~preload_started) begin
      preload_started <= context_valid[load_context];
      preload_bytes <= '0;
      preload_ended <= 1'b0;
    end else begin
      preload_bytes <= preload_bytes_after;
      preload_ended <= preload_ended_after;
    end
  end

  always_ff @(posedge clk) begin
    if (~preload_started) begin
      preload_slot <= '0;
      preload_beat <= context_offset[load_context][5:4];
      preload_skip <= context_offset[load_context][3:0];
      preload_ended_error <= 1'b0;
      preload_offset <= context_offset[load_context];
      preload_offset_error <= context_offset[load_context] >= PAYLOAD;
      preload_tile <= context_tile[load_context];
    end else begin
      preload_slot <= preload_slot_after;
      preload_beat <= preload_beat_after;
      preload_skip <= preload_skip_after;
      preload_ended_error <= preload_ended_error_after;
    end
  end

  // Read in flight
  // A read for the active set dies with the position it was made for; a
  // preload read follows its set into the active one on a swap.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= fetch_preload | (fetch_active & ~swap & ~call_valid & ~return_valid);
    end
  end

  always_ff @(posedge clk) begin
    pending_preload <= fetch_preload & ~swap;
    pending_context <= read_valid;
    pending_tail <= read_line[1:0] == 2'd3;
    pending_skip <= active_wants ? fetch_skip : preload_skip;
    pending_error <= active_wants ? active_line_error : preload_line_error;
  end

  // Slot release
  // A return drops the whole segment ring, so a segment slot that the
  // return record itself finished is not released as well.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= start_cross & ~advance_end & ~swap;
    end
  end

  always_ff @(posedge clk) begin
    release_context <= active;
    release_segment <= in_segment;
  end

  assign slot_release_valid = release_valid & ~(release_segment & return_valid);
  assign slot_release_context = release_context;
  assign slot_release_segment = release_segment;

endmodule
