module lsq_drain
  import lsq_pkg::*;
#(
  localparam int INDEX = $clog2(LSQ_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // commit and slot state
  input  logic                   commit_valid,
  input  logic [2:0]             commit_slot,
  input  logic [SLOTS-1:0]       slot_active,
  input  logic [SLOTS-1:0]       slot_gen,

  // queue entries and the shared entry read port
  input  logic [LSQ_ENTRIES-1:0] entry_valid,
  input  logic [LSQ_ENTRIES-1:0] entry_store,
  input  logic [2:0]             entry_slot [LSQ_ENTRIES],
  output logic                   reading,
  output logic [LSQ_ENTRIES-1:0] candidate,
  input  logic [LSQ_ENTRIES-1:0] read_select,
  input  logic [INDEX-1:0]       read_index,
  input  logic [7:0]             read_token,
  input  logic                   read_gen,
  input  logic [31:3]            read_addr,
  input  logic [7:0]             read_mask,
  output logic [LSQ_ENTRIES-1:0] drain_free,

  // store data
  output logic                   data_read,
  output logic [INDEX-1:0]       data_entry,
  input  logic                   data_grant,
  input  logic [63:0]            data_read_data,

  // misses
  output logic [31:6]            line,
  input  logic                   line_busy,
  output logic                   hold,

  // bank
  output logic                   bank_lookup,
  output logic                   bank_read_data,
  output logic                   bank_write,
  output logic                   bank_write_valid,
  output logic                   bank_way,
  output logic [31:3]            bank_addr,
  output logic [63:0]            bank_data,
  input  logic                   bank_grant,
  input  logic                   bank_hit,
  input  logic                   bank_hit_way,
  input  logic [63:0]            bank_result_data,
  output logic [5:0]             check_set,
  output logic                   check_way,
  input  logic                   check_valid,
  input  logic                   clear_valid,
  input  logic [5:0]             clear_set,
  input  logic                   clear_way,

  // spine
  input  logic                   drain_credit,
  output logic                   drain_valid,
  output logic [31:3]            drain_addr,
  output logic [63:0]            drain_data,
  output logic [7:0]             drain_mask,
  output logic [7:0]             drain_token,
  output logic                   drain_gen,
  output logic                   drain_done
);

  typedef enum logic [2:0] {
    READ,
    DATA,
    LOOKUP,
    TAG,
    RESULT,
    WRITE,
    SEND
  } phase_t;

  phase_t                 phase_q;
  logic                   active_q;
  logic [LSQ_ENTRIES-1:0] mark_q;
  logic [LSQ_ENTRIES-1:0] commit_mark;
  logic [LSQ_ENTRIES-1:0] mark_next;
  logic                   marked_q;
  logic                   line_busy_q;
  logic [INDEX-1:0]       entry_q;
  logic                   way_q;
  logic [1:0]             invalidated_q;
  logic [2:0]             credits_q;
  logic [63:0]            merged;
  logic                   fetch;
  logic                   lookup_now;
  logic                   send;
  logic                   store_alive;

  // stores of the committed block
  for (genvar j = 0; j < LSQ_ENTRIES; j++) begin : g_mark
    assign commit_mark[j] = commit_valid && entry_valid[j] && entry_store[j] && (entry_slot[j] == commit_slot);
  end

  assign mark_next = (mark_q & entry_valid & ~(fetch ? read_select : '0)) | commit_mark;

  // the oldest marked store is read through the queue's read port
  assign reading = (phase_q == READ) && marked_q;
  assign candidate = mark_q;
  assign data_read = reading;
  assign data_entry = read_index;
  assign fetch = data_read && data_grant;

  // bytes outside the store's mask are taken from the bank, and l2 ignores them
  for (genvar b = 0; b < 8; b++) begin : g_merge
    assign merged[8*b +: 8] = drain_mask[b] ? drain_data[8*b +: 8] : bank_result_data[8*b +: 8];
  end

  // bank requests come from registers only, because they hold off the arrival stage's lookups
  assign line = drain_addr[31:6];
  assign lookup_now = (phase_q == LOOKUP) && !line_busy_q;
  assign bank_lookup = lookup_now;
  assign bank_read_data = !(&drain_mask);
  assign bank_write = ((phase_q == RESULT) && bank_hit) || (phase_q == WRITE);
  assign bank_way = (phase_q == RESULT) ? bank_hit_way : way_q;
  assign bank_addr = drain_addr;
  assign bank_data = (phase_q == RESULT) ? merged : drain_data;

  // the write itself is dropped when the way it hit has lost its line since the lookup
  assign check_set = drain_addr[13:8];
  assign check_way = bank_way;
  assign bank_write_valid = !invalidated_q[bank_way] && check_valid;

  // sending
  assign store_alive = slot_active[drain_token[7:5]] && (slot_gen[drain_token[7:5]] == drain_gen);
  assign send = (phase_q == SEND) && (credits_q != 3'd0);

  for (genvar j = 0; j < LSQ_ENTRIES; j++) begin : g_free
    assign drain_free[j] = send && store_alive && (entry_q == INDEX'(j));
  end

  // sequence of one store
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= READ;
      active_q <= 1'b0;
      mark_q <= '0;
      marked_q <= 1'b0;
      line_busy_q <= 1'b0;
      hold <= 1'b0;
      credits_q <= 3'(DRAIN_CREDITS);
      drain_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_valid <= 1'b0;
      drain_done <= 1'b0;
      credits_q <= credits_q + 3'(drain_credit) - 3'(send);
      mark_q <= mark_next;
      marked_q <= |((mark_q & entry_valid) | commit_mark);
      line_busy_q <= line_busy;
      if (commit_valid) begin
        active_q <= 1'b1;
      end
      case (phase_q)
        READ: begin
          if (fetch) begin
            hold <= 1'b1;
            phase_q <= DATA;
          end else if (!marked_q && active_q && !commit_valid) begin
            active_q <= 1'b0;
            drain_done <= 1'b1;
          end
        end
        DATA: begin
          phase_q <= LOOKUP;
        end
        LOOKUP: begin
          if (lookup_now && bank_grant) begin
            phase_q <= TAG;
          end
        end
        TAG: begin
          phase_q <= RESULT;
        end
        RESULT: begin
          if (bank_hit && !bank_grant) begin
            phase_q <= WRITE;
          end else begin
            phase_q <= SEND;
          end
        end
        WRITE: begin
          if (bank_grant) begin
            phase_q <= SEND;
          end
        end
        SEND: begin
          if (send) begin
            drain_valid <= store_alive;
            hold <= 1'b0;
            phase_q <= READ;
          end
        end
        default: begin
          phase_q <= READ;
        end
      endcase
    end
  end

  // the store's fields stand on the drain channel until the next store is read
  always_ff @(posedge clk) begin
    if (fetch) begin
      entry_q <= read_index;
      drain_addr <= read_addr;
      drain_mask <= read_mask;
      drain_token <= read_token;
      drain_gen <= read_gen;
    end
    if (phase_q == DATA) begin
      drain_data <= data_read_data;
    end
    if (phase_q == RESULT) begin
      way_q <= bank_hit_way;
      drain_data <= merged;
    end
  end

  // a miss that clears the hit way after the lookup cancels the bank write
  always_ff @(posedge clk) begin
    if (!reset_n || lookup_now) begin
      invalidated_q <= 2'b00;
    end else if (clear_valid && (clear_set == drain_addr[13:8])) begin
      invalidated_q[clear_way] <= 1'b1;
    end
  end

endmodule
