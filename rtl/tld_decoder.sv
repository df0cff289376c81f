// Record decoder. Stage 0 takes the record at the window start once its bytes
// are in and the later stages have room, which closes the record-length loop
// through the aligner in one cycle. Stage 1 forms relative index lanes (delta
// prefix sums, or four set bits of a bitmask a cycle) or offers a state record
// to the shadow, stage 2 adds the previous index, and an order queue lets the
// index and state links take turns in program order.
module tld_decoder #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_hold,

  // window
  input  logic         window_valid,
  input  logic [255:0] window_data,
  input  logic [5:0]   window_bytes,
  input  logic         window_end,
  input  logic         window_end_error,
  input  logic [31:0]  window_error,
  input  logic         window_segment,
  input  logic         window_target,
  input  logic [2:0]   window_context,
  input  logic [15:0]  window_tile,
  input  logic         window_offset_error,

  // aligner
  output logic         advance_valid,
  output logic [4:0]   advance_bytes,
  output logic         advance_end,

  // branch events
  output logic         call_valid,
  output logic [2:0]   call_context,
  output logic [39:0]  call_address,
  output logic         return_valid,
  output logic [2:0]   return_context,
  output logic         end_valid,
  output logic [2:0]   end_context,

  // index link
  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [127:0] idx_data,
  output logic [2:0]   idx_count,
  output logic [15:0]  idx_tile,
  output logic         idx_last,
  output logic         idx_error,

  // shadow
  output logic         state_record_valid,
  output logic [10:0]  state_record_addr,
  output logic [2:0]   state_record_count,
  output logic [127:0] state_record_data,
  input  logic         state_record_ready,
  output logic         state_turn,
  input  logic         state_resolved,

  // counters and ERROR
  output logic [8:0]   error_event,
  output logic         tile_done,
  output logic         tile_error,
  output logic [2:0]   indices_taken
);

  localparam logic [1:0] DELTA = 2'd0;
  localparam logic [1:0] BITMASK = 2'd1;
  localparam logic [1:0] STATE = 2'd2;
  localparam logic [1:0] LAST = 2'd3;

  localparam int RECORD = 0;
  localparam int NESTED_CALL = 1;
  localparam int RETURN = 2;
  localparam int TARGET = 3;
  localparam int CHAIN_END = 4;
  localparam int READ_ERROR = 5;
  localparam int OFFSET = 8;

  localparam int INDEX_DEPTH = 3;
  localparam int ORDER_DEPTH = 8;

  function automatic logic [31:0] zigzag(input logic [31:0] field);
    zigzag = {1'b0, field[31:1]} ^ {32{field[0]}};
  endfunction

  // Width codes 0, 1 and 2 give 1, 2 and 4 bytes; code 3 is reserved.
  function automatic logic [4:0] record_length(input logic [1:0] kind, input logic [1:0] code,
                                               input logic [1:0] count);
    case (kind)
      2'd0: begin
        case (code)
          2'd0: record_length = 5'd2 + {3'd0, count};
          2'd1: record_length = 5'd3 + {2'd0, count, 1'b0};
          default: record_length = 5'd5 + {1'd0, count, 2'b00};
        endcase
      end
      2'd1: begin
        case (code)
          2'd0: record_length = 5'd6;
          2'd1: record_length = 5'd7;
          default: record_length = 5'd9;
        endcase
      end
      2'd2: record_length = 5'd6 + {1'd0, count, 2'b00};
      default: record_length = (code == 2'd0) ? 5'd6 : 5'd1;
    endcase
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [2:0] nibble [8];
    for (int n = 0; n < 8; n++) begin
      nibble[n] = 3'(bits[4*n]) + 3'(bits[4*n+1]) + 3'(bits[4*n+2]) + 3'(bits[4*n+3]);
    end
    count_ones = ((6'(nibble[0]) + 6'(nibble[1])) + (6'(nibble[2]) + 6'(nibble[3])))
               + ((6'(nibble[4]) + 6'(nibble[5])) + (6'(nibble[6]) + 6'(nibble[7])));
  endfunction

  // Counts saturating at four, as thermometers: bit k means more than k.
  function automatic logic [3:0] count_join(input logic [3:0] low, input logic [3:0] high);
    count_join[0] = low[0] | high[0];
    count_join[1] = low[1] | high[1] | (low[0] & high[0]);
    count_join[2] = low[2] | high[2] | (low[0] & high[1]) | (low[1] & high[0]);
    count_join[3] = low[3] | high[3] | (low[0] & high[2]) | (low[1] & high[1]) | (low[2] & high[0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 0: record-length loop

  logic [7:0]  header;
  logic [1:0]  kind;
  logic [1:0]  code;
  logic [1:0]  count_code;
  logic        is_call;
  logic        is_return;
  logic        is_end;
  logic        is_pad;
  logic [4:0]  length;
  logic [18:0] length_is;
  logic [31:0] present;
  logic [31:0] error_before;
  logic [18:0] late_faults;
  logic        header_present;
  logic        fits;
  logic        late_fault;
  logic [31:0] target_fits;

  logic        fault;
  logic [8:0]  fault_code;
  logic        record_fault;
  logic        nested_fault;
  logic        return_fault;
  logic        early_fault;
  logic        address_bad;
  logic        end_fault;

  logic        s1_open;
  logic        open;
  logic        take;
  logic        tile_end;
  logic        s1_load;

  assign header = window_data[7:0];
  assign kind = header[7:6];
  assign code = header[5:4];
  assign count_code = header[1:0];
  assign is_call = (kind == 2'd3) & (code == 2'd0);
  assign is_return = (kind == 2'd3) & (code == 2'd1);
  assign is_end = (kind == 2'd3) & (code == 2'd2);
  assign is_pad = (kind == 2'd3) & (code == 2'd3);

  // Length table, binary for the aligner and one-hot for the checks. The
  // one-hot form comes from the header bits directly, not from the binary.
  always_comb begin
    length = record_length(kind, code, count_code);
    length_is = '0;
    for (int h = 0; h < 64; h++) begin
      if ({kind, code, count_code} == 6'(h)) begin
        length_is[record_length(2'(h >> 4), 2'(h >> 2), 2'(h))] = 1'b1;
      end
    end
  end

  // Every check is worked out for each length, and the length only selects.
  always_comb begin
    present = '0;
    error_before = '0;
    for (int k = 0; k <= 18; k++) begin
      present[k] = window_bytes >= 6'(k);
    end
    for (int k = 1; k <= 18; k++) begin
      error_before[k] = error_before[k-1] | (window_error[k-1] & present[k]);
    end
    for (int k = 0; k <= 18; k++) begin
      late_faults[k] = error_before[k] | (window_target & header_present & ~target_fits[k]);
    end
  end

  assign header_present = present[1];
  assign fits = |(length_is & present[18:0]);
  assign late_fault = |(length_is & late_faults);

  assign record_fault = header_present & ~kind[1] & (code == 2'd3);
  assign nested_fault = header_present & is_call & window_segment;
  assign return_fault = header_present & is_return & ~window_segment;
  assign early_fault = window_offset_error | (header_present & window_error[0])
                     | record_fault | nested_fault | return_fault;
  assign address_bad = is_call & (window_data[13:8] >= 6'd56);
  assign end_fault = window_end & ~fits;

  always_comb begin
    fault_code = '0;
    if (window_offset_error) begin
      fault_code[OFFSET] = 1'b1;
    end else if (header_present & window_error[0]) begin
      fault_code[READ_ERROR] = 1'b1;
    end else if (record_fault) begin
      fault_code[RECORD] = 1'b1;
    end else if (nested_fault) begin
      fault_code[NESTED_CALL] = 1'b1;
    end else if (return_fault) begin
      fault_code[RETURN] = 1'b1;
    end else if (header_present & window_target & ~target_fits[length]) begin
      fault_code[TARGET] = 1'b1;
    end else if (error_before[length]) begin
      fault_code[READ_ERROR] = 1'b1;
    end else if (address_bad & fits) begin
      fault_code[OFFSET] = 1'b1;
    end else if (end_fault) begin
      fault_code[READ_ERROR] = window_end_error;
      fault_code[CHAIN_END] = ~window_end_error;
    end
  end

  assign fault = early_fault | late_fault | (address_bad & fits) | end_fault;

  // The cycle after a call or return belongs to the aligner's switch.
  assign open = window_valid & ~call_valid & ~return_valid & s1_open;
  assign take = open & fits & ~early_fault & ~late_fault & ~address_bad;
  assign tile_end = open & (fault | (fits & is_end));
  assign s1_load = open & (fault | (fits & ~is_call & ~is_return & ~is_pad));

  assign advance_valid = take;
  assign advance_bytes = length;
  assign advance_end = tile_end;

  // Fields
  logic [31:0]  delta [4];
  logic [31:0]  pair_low;
  logic [31:0]  pair_high;
  logic [31:0]  bitmask_mask;
  logic [5:0]   bitmask_ones;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (code)
        2'd0: delta[k] = zigzag({24'd0, window_data[8*(1+k) +: 8]});
        2'd1: delta[k] = zigzag({16'd0, window_data[8*(1+2*k) +: 16]});
        default: delta[k] = zigzag(window_data[8*(1+4*k) +: 32]);
      endcase
    end
    case (code)
      2'd0: bitmask_mask = window_data[16 +: 32];
      2'd1: bitmask_mask = window_data[24 +: 32];
      default: bitmask_mask = window_data[40 +: 32];
    endcase
  end

  // Stage 0 adds the deltas in pairs and stage 1 finishes the prefix sums.
  assign pair_low = delta[0] + delta[1];
  assign pair_high = delta[2] + delta[3];
  assign bitmask_ones = count_ones(bitmask_mask);

  // Branch events and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      call_valid <= 1'b0;
      return_valid <= 1'b0;
      end_valid <= 1'b0;
      tile_done <= 1'b0;
      tile_error <= 1'b0;
      error_event <= '0;
    end else begin
      call_valid <= take & is_call;
      return_valid <= take & is_return;
      end_valid <= tile_end;
      tile_done <= tile_end;
      tile_error <= tile_end & fault;
      error_event <= fault_code & {9{open}};
    end
  end

  always_ff @(posedge clk) begin
    call_context <= window_context;
    if (take & is_call) begin
      call_address <= window_data[8 +: 40];
      for (int k = 0; k < 32; k++) begin
        target_fits[k] <= 7'(k) + {1'b0, window_data[13:8]} <= 7'd56;
      end
    end
  end

  // The context number comes from the aligner's round robin.
  always_ff @(posedge clk) begin
    if (~reset & window_valid) begin
      assert ({1'b0, window_context} < 4'(CONTEXTS));
    end
  end

  assign return_context = call_context;
  assign end_context = call_context;

  // ---------------------------------------------------------------------------
  // Stage 1

  logic         s1_valid;
  logic [1:0]   s1_kind;
  logic         s1_error;
  logic [15:0]  s1_tile;
  logic [2:0]   s1_count;
  logic [127:0] s1_lanes;
  logic [31:0]  s1_total;
  logic [10:0]  s1_addr;
  logic [31:0]  s1_mask;
  logic         s1_first;
  logic [3:0]   s1_beats;

  logic         index_room;
  logic         order_room;
  logic         s1_beat;
  logic         s1_emit;
  logic         s1_exit;
  logic         state_taken;

  assign state_record_valid = s1_valid & (s1_kind == STATE) & order_room;
  assign state_record_addr = s1_addr;
  assign state_record_count = s1_count;
  assign state_record_data = s1_lanes;
  assign state_taken = state_record_valid & state_record_ready;

  assign s1_beat = s1_valid & ((s1_kind == DELTA) | (s1_kind == LAST)
                 | ((s1_kind == BITMASK) & (s1_beats != 4'd0)));
  assign s1_emit = s1_beat & index_room;

  always_comb begin
    case (s1_kind)
      STATE: s1_exit = state_record_ready & order_room;
      BITMASK: s1_exit = (s1_beats == 4'd0) | (index_room & (s1_beats == 4'd1));
      default: s1_exit = index_room;
    endcase
  end

  assign s1_open = ~s1_valid | s1_exit;

  // Delta prefix sums, from the pairs that stage 0 formed
  logic [31:0]  prefix [4];

  assign prefix[0] = s1_lanes[31:0];
  assign prefix[1] = s1_lanes[63:32];
  assign prefix[2] = s1_lanes[63:32] + s1_lanes[95:64];
  assign prefix[3] = s1_lanes[63:32] + s1_lanes[127:96];

  // Set-bit search
  logic [3:0]  ones [6][32];
  logic [3:0]  below [32];
  logic [31:0] choose [4];
  logic [4:0]  position [4];
  logic [2:0]  found;
  logic [31:0] remaining;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      ones[0][i] = {3'b000, s1_mask[i]};
    end
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> l) & 1) == 1) begin
          ones[l+1][i] = count_join(ones[l][((i >> l) << l) - 1], ones[l][i]);
        end else begin
          ones[l+1][i] = ones[l][i];
        end
      end
    end
    below[0] = '0;
    for (int i = 1; i < 32; i++) begin
      below[i] = ones[5][i-1];
    end
    for (int i = 0; i < 32; i++) begin
      choose[0][i] = s1_mask[i] & ~below[i][0];
      choose[1][i] = s1_mask[i] & below[i][0] & ~below[i][1];
      choose[2][i] = s1_mask[i] & below[i][1] & ~below[i][2];
      choose[3][i] = s1_mask[i] & below[i][2] & ~below[i][3];
      remaining[i] = s1_mask[i] & below[i][3];
    end
    for (int k = 0; k < 4; k++) begin
      position[k] = '0;
      for (int i = 0; i < 32; i++) begin
        position[k] = position[k] | (choose[k][i] ? 5'(i) : 5'd0);
      end
    end
    found = 3'(ones[5][31][0]) + 3'(ones[5][31][1]) + 3'(ones[5][31][2]) + 3'(ones[5][31][3]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (s1_open) begin
      s1_valid <= s1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_open & s1_load) begin
      s1_kind <= fault ? LAST : kind;
      s1_error <= fault;
      s1_tile <= window_tile;
      s1_count <= {1'b0, count_code} + 3'd1;
      s1_addr <= {header[4:2], window_data[15:8]};
      s1_first <= 1'b1;
      s1_mask <= bitmask_mask;
      s1_beats <= 4'((bitmask_ones + 6'd3) >> 2);
      if (kind == STATE) begin
        s1_lanes <= window_data[16 +: 128];
      end else begin
        s1_lanes <= {pair_high, delta[2], pair_low, delta[0]};
      end
      s1_total <= delta[0];
    end else if (s1_emit & (s1_kind == BITMASK)) begin
      s1_mask <= remaining;
      s1_first <= 1'b0;
      s1_beats <= s1_beats - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2

  logic         s2_valid;
  logic         s2_beat;
  logic         s2_bitmask;
  logic         s2_last;
  logic         s2_error;
  logic [15:0]  s2_tile;
  logic [2:0]   s2_count;
  logic [127:0] s2_rel;
  logic [31:0]  s2_total;
  logic [31:0]  previous;
  logic [31:0]  base;
  logic [127:0] lanes;
  logic         s2_move;

  assign s2_move = s1_emit | (s1_valid & (s1_kind == BITMASK) & (s1_beats == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_beat <= 1'b0;
    end else begin
      s2_valid <= s2_move;
      s2_beat <= s1_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      s2_bitmask <= s1_kind == BITMASK;
      s2_last <= s1_kind == LAST;
      s2_error <= s1_error;
      s2_tile <= s1_tile;
      case (s1_kind)
        BITMASK: begin
          s2_count <= found;
          s2_rel <= {27'd0, position[3], 27'd0, position[2], 27'd0, position[1], 27'd0, position[0]};
          s2_total <= s1_first ? s1_total : 32'd0;
        end
        DELTA: begin
          s2_count <= s1_count;
          s2_rel <= {prefix[3], prefix[2], prefix[1], prefix[0]};
          s2_total <= prefix[s1_count[1:0] - 2'd1];
        end
        default: begin
          s2_count <= '0;
          s2_rel <= s1_lanes;
          s2_total <= '0;
        end
      endcase
    end
  end

  // A bitmask's lanes count from its base, the others from the previous index.
  assign base = previous + (s2_bitmask ? s2_total : 32'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lanes[32*k +: 32] = (3'(k) < s2_count) ? base + s2_rel[32*k +: 32] : 32'd0;
    end
  end

  // The previous index starts every tile at 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      previous <= '0;
    end else if (s2_valid) begin
      previous <= s2_last ? 32'd0 : previous + s2_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Index queue: the output register and a spill ring behind it

  // The link's ready comes late, so it only enables the output register's
  // clock and steps the ring pointers. A new beat is written into the ring's
  // free entry whether or not it goes straight to the output.
  localparam int SPILL = INDEX_DEPTH - 1;

  logic [ORDER_DEPTH-1:0] order_state;

  logic         out_valid;
  logic [148:0] out_entry;
  logic [148:0] queue_new;
  logic [148:0] spill_entry [SPILL];
  logic         spill_read;
  logic         spill_write;
  logic [1:0]   spill_count;
  logic         spill_any;
  logic [148:0] spill_head;
  logic         spill_push;
  logic         spill_pop;
  logic         transfer;
  logic         out_load;
  logic         out_clock;

  assign queue_new = {lanes, s2_count, s2_tile, s2_last, s2_error};
  assign idx_valid = out_valid & ~order_state[0] & ~port_hold;
  assign {idx_data, idx_count, idx_tile, idx_last, idx_error} = out_entry;
  assign transfer = idx_valid & idx_ready;

  assign spill_any = spill_count != 2'd0;
  assign spill_head = spill_entry[spill_read];
  assign spill_pop = transfer & spill_any;
  assign spill_push = s2_beat & (spill_any | (out_valid & ~transfer));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spill_read <= '0;
      spill_write <= '0;
      spill_count <= '0;
    end else begin
      out_valid <= transfer ? (spill_any | s2_beat) : (out_valid | s2_beat);
      spill_read <= spill_read ^ spill_pop;
      spill_write <= spill_write ^ spill_push;
      spill_count <= spill_count + 2'(spill_push) - 2'(spill_pop);
    end
  end

  // An empty output register implies an empty ring. The register loads only
  // a real beat, and its clock also runs in reset to clear the beat's control
  // fields, so no output is ever unknown.
  assign out_load = reset | ((transfer | ~out_valid) & (spill_any | s2_beat));

  tld_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset) begin
      out_entry[20:18] <= '0;
      out_entry[1:0] <= '0;
    end else begin
      out_entry <= spill_any ? spill_head : queue_new;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_beat) begin
      spill_entry[spill_write] <= queue_new;
    end
  end

  // Order queue, entry 0 is the head: 1 for a state record, 0 for an index beat
  logic [ORDER_DEPTH:0]   order_above;
  logic [ORDER_DEPTH-1:0] order_held;
  logic [ORDER_DEPTH-1:0] order_popped;
  logic [3:0]             order_count;
  logic [3:0]             order_count_pushed;
  logic                   order_push;
  logic                   order_pop;
  logic [2:0]             index_held;
  logic [2:0]             index_held_pushed;

  function automatic logic has_room(input logic [2:0] held, input logic [3:0] count);
    has_room = (held < 3'(INDEX_DEPTH)) & (count < 4'(ORDER_DEPTH));
  endfunction

  assign state_turn = order_state[0];
  assign order_above = {1'b0, order_state};
  assign order_push = s1_emit | state_taken;
  assign order_pop = transfer | state_resolved;
  assign order_count_pushed = order_count + 4'(order_push);
  assign index_held_pushed = index_held + 3'(s1_emit);

  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      order_held[i] = (order_push & (order_count == 4'(i))) ? state_taken : order_state[i];
      order_popped[i] = (order_push & (order_count == 4'(i + 1))) ? state_taken : order_above[i+1];
    end
  end

  // Transfer and resolve never meet, since the order head is one or the other.
  always_ff @(posedge clk) begin
    if (reset) begin
      order_state <= '0;
      order_count <= '0;
      index_held <= '0;
      index_room <= 1'b1;
      order_room <= 1'b1;
    end else begin
      order_state <= order_pop ? order_popped : order_held;
      order_count <= order_count_pushed - 4'(order_pop);
      index_held <= index_held_pushed - 3'(transfer);
      if (transfer) begin
        index_room <= has_room(index_held_pushed - 3'd1, order_count_pushed - 4'd1);
      end else if (state_resolved) begin
        index_room <= has_room(index_held_pushed, order_count_pushed - 4'd1);
      end else begin
        index_room <= has_room(index_held_pushed, order_count_pushed);
      end
      order_room <= (order_count_pushed - 4'(order_pop)) < 4'(ORDER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      indices_taken <= '0;
    end else begin
      indices_taken <= transfer ? idx_count : 3'd0;
    end
  end

endmodule
