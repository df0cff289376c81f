// State shadow. Register r lives in bank r mod 8 at row r / 8 as {parity,
// valid, value}. A record reads its banks at the edge that takes it and is
// compared in the next cycle, and each changed register is written back at
// once, or through the bank's one-entry buffer when a newer record reads the
// bank. Every compared record enters the output queue, whose head offers a
// state beat or, when nothing changed, resolves at once.
module tld_shadow #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_hold,

  // records from the decoder
  input  logic         state_record_valid,
  output logic         state_record_ready,
  input  logic [10:0]  state_record_addr,
  input  logic [2:0]   state_record_count,
  input  logic [127:0] state_record_data,
  input  logic         state_turn,
  output logic         state_resolved,

  // state link
  output logic         state_valid,
  input  logic         state_ready,
  output logic [10:0]  state_addr,
  output logic [3:0]   state_mask,
  output logic [127:0] state_data,
  output logic         state_taken,

  // control and status
  input  logic         clear_shadow,
  output logic         sweep_active,
  output logic [2:0]   parity_errors
);

  localparam int BANKS = 8;

  // banks of the offered record
  logic       take;
  logic [7:0] record_row_next;
  logic [7:0] record_banks;
  logic [3:0] record_lane [BANKS];
  logic [7:0] record_row [BANKS];
  logic [3:0] record_parity;

  assign record_row_next = state_record_addr[10:3] + 8'd1;

  always_comb begin
    // bit 3 of the lane is set when the record wraps into the next row
    for (int b = 0; b < BANKS; b++) begin
      record_lane[b] = 4'(b) - {1'b0, state_record_addr[2:0]};
      record_banks[b] = record_lane[b][2:0] < state_record_count;
      record_row[b] = record_lane[b][3] ? record_row_next : state_record_addr[10:3];
    end
    for (int i = 0; i < 4; i++) begin
      record_parity[i] = ~^state_record_data[32*i +: 32];
    end
  end

  // compare stage
  logic         compare_valid;
  logic [7:0]   compare_banks;
  logic [10:0]  compare_addr;
  logic [7:0]   compare_row_next;
  logic [127:0] compare_data;
  logic [3:0]   compare_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_banks <= '0;
    end else begin
      compare_valid <= take;
      compare_banks <= take ? record_banks : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      compare_addr <= state_record_addr;
      compare_row_next <= record_row_next;
      compare_parity <= record_parity;
      for (int i = 0; i < 4; i++) begin
        compare_data[32*i +: 32] <= 3'(i) < state_record_count ? state_record_data[32*i +: 32] : 32'd0;
      end
    end
  end

  // per-bank compare, write-back and buffer
  logic        sweeping;
  logic [7:0]  sweep_row;
  logic [7:0]  buffer_valid;
  logic [7:0]  buffer_row [BANKS];
  logic [31:0] buffer_value [BANKS];
  logic        buffer_parity [BANKS];
  logic [7:0]  read_bank;
  logic [7:0]  changed;
  logic [7:0]  parity_bad;
  logic [33:0] bank_read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]  lane;
    logic        wrap;
    logic        forward_match;
    logic [7:0]  row;
    logic [31:0] value;
    logic [33:0] new_word;
    logic [33:0] buffer_word;
    logic [33:0] stored_word;
    logic        forward;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [33:0] write_data;

    // Lane and row match are registered at the take, so that the macro's
    // read data is the last input of the compare.
    always_ff @(posedge clk) begin
      if (take) begin
        lane <= record_lane[b][1:0];
        wrap <= record_lane[b][3];
      end
      forward_match <= (compare_banks[b] ? row : buffer_row[b]) == record_row[b];
    end

    assign row = wrap ? compare_row_next : compare_addr[10:3];
    assign value = compare_data[32*lane +: 32];
    assign new_word = {compare_parity[lane], 1'b1, value};
    assign buffer_word = {buffer_parity[b], 1'b1, buffer_value[b]};

    // The buffer holds the newest write of this bank that the macro has not
    // seen yet, so a compare of the same row takes it instead of the macro.
    assign forward = buffer_valid[b] & forward_match;
    assign stored_word = forward ? buffer_word : bank_read_data[b];

    // Equal words imply valid, equal value and good parity.
    assign changed[b] = compare_banks[b] & (stored_word != new_word);
    assign parity_bad[b] = compare_banks[b] & (^stored_word);

    // port: sweep, record read, buffered write, direct write
    assign read_bank[b] = take & record_banks[b];
    assign enable = sweeping | read_bank[b] | buffer_valid[b] | changed[b];
    assign write = sweeping | ~read_bank[b];

    always_comb begin
      if (sweeping) begin
        address = sweep_row;
      end else if (read_bank[b]) begin
        address = record_row[b];
      end else if (buffer_valid[b]) begin
        address = buffer_row[b];
      end else begin
        address = row;
      end
    end

    always_comb begin
      if (sweeping) begin
        write_data = '0;
      end else if (buffer_valid[b]) begin
        write_data = buffer_word;
      end else begin
        write_data = new_word;
      end
    end

    tld_sram_256x34 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );

    // A changed word waits in the buffer when the bank is read or the buffer
    // is writing. The take rule keeps the buffer empty in the first case.
    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_valid[b] <= 1'b0;
      end else begin
        buffer_valid[b] <= (buffer_valid[b] & read_bank[b]) | (changed[b] & (read_bank[b] | buffer_valid[b]));
      end
    end

    always_ff @(posedge clk) begin
      if (compare_banks[b]) begin
        buffer_row[b] <= row;
        buffer_value[b] <= value;
        buffer_parity[b] <= compare_parity[lane];
      end
    end
  end

  // parity error count
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_errors <= '0;
    end else begin
      parity_errors <= 3'($countones(parity_bad));
    end
  end

  // sweep
  // A clear starts the sweep at once. A record still in compare has read its
  // banks already, and the write-backs that the sweep displaces would be
  // cleared by it anyway. The row counter wraps to 0 at the end of every
  // sweep, so a new sweep starts from row 0 without a load.
  assign sweep_active = sweeping;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (clear_shadow) begin
        sweeping <= 1'b1;
      end else if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  // output queue, entry 0 is the head
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [10:0]            queue_addr [QUEUE_DEPTH];
  logic [3:0]             queue_mask [QUEUE_DEPTH];
  logic [127:0]           queue_data [QUEUE_DEPTH];
  logic [3:0]             compare_mask;
  logic                   head_changed;
  logic                   pop;
  logic [QUEUE_DEPTH:0]   valid_above;
  logic [QUEUE_DEPTH-1:0] load_new;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      compare_mask[i] = changed[3'(compare_addr[2:0] + 3'(i))];
    end
  end

  assign head_changed = |queue_mask[0];
  assign state_valid = queue_valid[0] & head_changed & state_turn & ~port_hold;
  assign state_resolved = queue_valid[0] & state_turn & ~port_hold & (~head_changed | state_ready);
  assign state_taken = state_valid & state_ready;
  assign pop = state_resolved;

  assign state_addr = queue_addr[0];
  assign state_mask = queue_mask[0];
  assign state_data = queue_data[0];

  // a new entry lands after the last valid one, one lower on a pop
  assign valid_above = {1'b0, queue_valid};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop) begin
        load_new[i] = compare_valid & queue_valid[i] & ~valid_above[i+1];
      end else begin
        load_new[i] = compare_valid & ~queue_valid[i] & (i == 0 || queue_valid[i-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= load_new[i] | (pop ? valid_above[i+1] : queue_valid[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (load_new[i]) begin
        queue_addr[i] <= compare_addr;
        queue_mask[i] <= compare_mask;
        queue_data[i] <= compare_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_addr[i] <= queue_addr[i+1];
        queue_mask[i] <= queue_mask[i+1];
        queue_data[i] <= queue_data[i+1];
      end
    end
  end

  // take rule
  // A record may not read a bank whose buffer is full while the compare
  // stage may add a second pending write there. Queue room counts the record
  // in compare and ignores a pop, so state_ready never reaches the ready.
  logic conflict;
  logic room;

  assign conflict = |(record_banks & buffer_valid & compare_banks);
  assign room = ~queue_valid[QUEUE_DEPTH-1] & ~(queue_valid[QUEUE_DEPTH-2] & compare_valid);
  assign state_record_ready = ~sweeping & room & ~conflict;
  assign take = state_record_valid & state_record_ready;

endmodule
