// Traversal port and the eight bank queues of pairs.
module rtu_pair_queue
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // TRAVERSAL
  input  logic                   pair_valid,
  output logic                   pair_ready,
  input  logic [31:0]            pair_data,

  // SLOT TABLE
  output logic [7:0]             lk_slot,
  input  logic [1:0]             lk_gen,
  input  logic                   lk_live,
  input  logic                   lk_incoming,
  output logic                   acc_valid,
  output logic [7:0]             acc_slot,
  output logic [1:0]             acc_gen,
  output logic                   acc_rows,
  output logic                   acc_end,
  output logic                   error,

  // BANK QUEUE HEADS
  output logic [TILES-1:0]       bq_valid,
  output logic [TILES-1:0][31:0] bq_data,
  input  logic [TILES-1:0]       bq_pop
);

  // PORT BUFFER
  logic [3:0][31:0]       buffer;
  logic [2:0]             count;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic                   take;
  logic [2:0]             count_next;
  logic [1:0]             read_pointer_next;
  logic [31:0]            head;
  logic [1:0][1:0][7:0]   look_choice;          // next lookup slot [consumed][taken]
  logic [7:0]             look_kept;
  logic [7:0]             look_ready;           // with pair_ready, before pair_valid

  // SLOT CHECK
  logic                   present_valid;        // lk_slot names a buffered pair in this cycle
  logic                   present_second;       // that pair is the one behind the head
  logic                   asked_valid;          // lk_* answer a buffered pair in this cycle
  logic                   asked_second;
  logic                   asked_valid_next;
  logic                   asked_second_next;
  logic                   present_second_next;
  logic                   decide;
  logic [1:0]             distance;
  logic                   case_accept;
  logic                   case_hold;
  logic                   case_error;
  logic                   has_rows;
  logic                   queue_rows;           // rows to queue, for a pair that does not follow an END
  logic                   needs_push;
  logic                   consumed;
  logic                   end_behind;           // END of the lookup's slot taken in the lookup cycle

  // PUSH REGISTERS, TWO PER MACRO
  // The spare register takes a pair while the first one waits for its macro, so that a
  // push that loses a cycle to a refill does not stop the traversal port.
  logic [1:0]             push_valid;
  logic [1:0][31:0]       push_data;
  logic [1:0]             spare_valid;
  logic [1:0][31:0]       spare_data;
  logic [1:0]             push_enter;
  logic [1:0]             push_free;
  logic [1:0]             push_go;
  logic [1:0]             push_bypass;
  logic [1:0]             push_write;
  logic [1:0]             push_priority;        // push wins the next conflict with a refill

  // BANK QUEUES IN THE MACROS
  logic [TILES-1:0][6:0]  queue_write_pointer;
  logic [TILES-1:0][6:0]  queue_read_pointer;
  logic [TILES-1:0]       queue_empty;
  logic [TILES-1:0]       queue_full;
  logic [TILES-1:0]       queue_one;            // exactly one pair queued
  logic [TILES-1:0]       queue_one_short;      // one place left
  logic [TILES-1:0]       queue_push;
  logic [TILES-1:0]       queue_refill;
  logic [1:0]             refill_issued;        // a refill read waits in the macro input registers
  logic [1:0][1:0]        refill_issued_bank;
  logic [1:0]             refill_pending;       // a refill read is in the macro
  logic [1:0][1:0]        refill_pending_bank;
  logic [1:0][1:0]        refill_last;          // round-robin position of the last refill
  logic [1:0]             refill_go;
  logic [1:0][1:0]        refill_bank;
  logic [1:0]             macro_enable;
  logic [1:0][7:0]        macro_address;
  logic [1:0]             memory_enable;        // macro input registers
  logic [1:0]             memory_write;
  logic [1:0][7:0]        memory_address;
  logic [1:0][31:0]       memory_data;
  logic [1:0][31:0]       macro_read_data;

  // HEAD BUFFERS, TWO PAIRS PER BANK
  logic [TILES-1:0]       head_valid;
  logic [TILES-1:0]       next_valid;
  logic [TILES-1:0][31:0] next_data;
  logic [TILES-1:0]       refill_in_flight;
  logic [TILES-1:0]       refill_room;
  logic [TILES-1:0]       refill_want;
  logic [TILES-1:0]       insert_valid;
  logic [TILES-1:0][31:0] insert_data;

  // PORT BUFFER
  assign take = pair_valid && pair_ready;
  assign head = buffer[read_pointer];

  // DECISION
  // distance 0 is the slot's ray, 1 the ray after it, 2 and 3 rays before it
  assign decide = (count != 3'd0) && asked_valid && !asked_second;
  assign distance = head[9:8] - lk_gen;
  assign case_accept = (distance == 2'd0) && lk_live;
  assign case_hold = (distance == 2'd1) && lk_incoming;
  assign case_error = (distance == 2'd1) && !lk_incoming;
  assign has_rows = head[25:21] != 5'd0;
  assign queue_rows = has_rows && !end_behind;
  assign needs_push = case_accept && queue_rows;
  assign consumed = decide && !case_hold && (!needs_push || push_free[head[12]]);

  assign count_next = count + 3'(take) - 3'(consumed);
  assign read_pointer_next = read_pointer + 2'(consumed);

  // The lookup of the pair behind the head becomes the head's own when the head is consumed
  always_comb begin
    if (!consumed) begin
      asked_valid_next = present_valid;
      asked_second_next = present_second;
    end else begin
      asked_valid_next = present_valid && present_second;
      asked_second_next = 1'b0;
    end
  end

  // Look up the pair behind the head while the head has its answer, so a pair is decided
  // in every cycle; a held head is looked up again in every other cycle.
  assign present_second_next = asked_valid_next && !asked_second_next && (count_next >= 3'd2);

  // The next lookup slot is formed for either decision and for a pair taken or not, because both arrive
  // late, and they only choose between the four.
  always_comb begin
    logic [1:0] pointer;
    logic [2:0] level;
    logic       asked;
    logic       asked_behind;

    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 2; t++) begin
        pointer = read_pointer + 2'(c);
        level = count + 3'(t) - 3'(c);
        asked = c == 1 ? present_valid && present_second : present_valid;
        asked_behind = c == 1 ? 1'b0 : present_second;
        if (asked && !asked_behind && level >= 3'd2) begin
          pointer = pointer + 2'd1;
        end
        if (t == 1 && write_pointer == pointer) begin
          look_choice[c][t] = pair_data[7:0];
        end else begin
          look_choice[c][t] = buffer[pointer][7:0];
        end
      end
    end
  end

  // The port's valid selects last, without the ready that forms the take.
  assign look_kept = look_choice[consumed][0];
  assign look_ready = pair_ready ? look_choice[consumed][1] : look_kept;

  // The pair behind an accepted END is looked up in the END's decision cycle, before the slot table knows of
  // the END, so the port drops it itself. A ray takes no pair after its END. The drop stays out of case_accept,
  // whose lookup inputs arrive late, and enters where the pair is queued and reported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_behind <= 1'b0;
    end else begin
      end_behind <= consumed && case_accept && !end_behind && head[26] && (lk_slot == head[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      pair_ready <= 1'b0;
      present_valid <= 1'b0;
      present_second <= 1'b0;
      asked_valid <= 1'b0;
      asked_second <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer + 2'(take);
      pair_ready <= count_next != 3'd4;
      present_valid <= count_next != 3'd0;
      present_second <= present_second_next;
      asked_valid <= asked_valid_next;
      asked_second <= asked_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buffer[write_pointer] <= pair_data;
    end
    if (pair_valid) begin
      lk_slot <= look_ready;
    end else begin
      lk_slot <= look_kept;
    end
  end

  // SLOT TABLE NOTICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      error <= 1'b0;
    end else begin
      acc_valid <= consumed && case_accept && !end_behind;
      error <= consumed && case_error;
    end
  end

  always_ff @(posedge clk) begin
    if (consumed) begin
      acc_slot <= head[7:0];
      acc_gen <= head[9:8];
      acc_rows <= has_rows;
      acc_end <= head[26];
    end
  end

  // BANK STATE
  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      queue_one[b] = (queue_write_pointer[b] - queue_read_pointer[b]) == 7'd1;
      queue_one_short[b] = (queue_write_pointer[b] - queue_read_pointer[b]) == 7'(BANK_QUEUE_DEPTH - 1);
      refill_in_flight[b] = (refill_issued[b / 4] && (refill_issued_bank[b / 4] == 2'(b % 4)))
                            || (refill_pending[b / 4] && (refill_pending_bank[b / 4] == 2'(b % 4)));
      // A bank with an empty head may have two refills in flight, one in the macro input registers and one
      // in the macro.
      refill_room[b] = !next_valid[b] && !(head_valid[b] && refill_in_flight[b])
                       && !(refill_issued[b / 4] && (refill_issued_bank[b / 4] == 2'(b % 4))
                            && refill_pending[b / 4] && (refill_pending_bank[b / 4] == 2'(b % 4)));
      refill_want[b] = !queue_empty[b] && refill_room[b];
    end
  end

  // MACRO ARBITRATION
  // A push goes ahead of a refill whose bank still holds a pair at its head, because a push
  // that waits stops the traversal port for two cycles. Against a refill for an empty head
  // the two take turns, so neither waits more than a cycle.
  // A push bypasses the macro when its bank queue is empty and the head buffer has room.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [2:0] bank;
    logic [3:0] want;
    logic [3:0] urgent;                         // refill for a bank with an empty head
    logic [3:0] choice;
    logic [3:0] rotated;
    logic [1:0] offset;
    logic       refill_any;
    logic       conflict;
    logic       push_wins;
    logic       push_needs_macro;

    assign bank = push_data[m][12:10];
    assign want = refill_want[4 * m +: 4];
    assign urgent = want & ~head_valid[4 * m +: 4] & ~refill_in_flight[4 * m +: 4];
    assign choice = (urgent != 4'd0) ? urgent : want;
    assign rotated = 4'((8'({choice, choice}) >> (refill_last[m] + 2'd1)));

    always_comb begin
      offset = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (rotated[k]) begin
          offset = 2'(k);
        end
      end
    end

    assign refill_any = |want;
    assign refill_bank[m] = refill_last[m] + 2'd1 + offset;

    assign push_bypass[m] = push_valid[m] && queue_empty[bank] && refill_room[bank] && !refill_in_flight[bank];
    assign push_needs_macro = push_valid[m] && !push_bypass[m] && !queue_full[bank];
    assign conflict = push_needs_macro && (urgent != 4'd0);
    assign push_wins = push_needs_macro && ((urgent == 4'd0) || push_priority[m]);
    assign push_write[m] = push_wins;
    assign push_go[m] = push_bypass[m] || push_wins;
    assign push_free[m] = !spare_valid[m] || push_go[m];
    assign push_enter[m] = consumed && needs_push && (head[12] == 1'(m));
    assign refill_go[m] = refill_any && !push_wins;

    assign macro_enable[m] = push_write[m] || refill_go[m];
    assign macro_address[m] = push_write[m] ? {bank[1:0], queue_write_pointer[bank][5:0]}
                                            : {refill_bank[m], queue_read_pointer[{1'(m), refill_bank[m]}][5:0]};

    // The macro sits at the west edge, away from the queue logic, so its inputs leave from registers
    // beside it. A write still reaches the macro before any refill that reads its entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable[m] <= 1'b0;
      end else begin
        memory_enable[m] <= macro_enable[m];
      end
      memory_write[m] <= push_write[m];
      memory_address[m] <= macro_address[m];
      memory_data[m] <= push_data[m];
    end

    rtu_sram_256x32 u_queue (
      .clk        (clk),
      .enable     (memory_enable[m]),
      .write      (memory_write[m]),
      .address    (memory_address[m]),
      .write_data (memory_data[m]),
      .read_data  (macro_read_data[m])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_valid[m] <= 1'b0;
        spare_valid[m] <= 1'b0;
        push_priority[m] <= 1'b0;
        refill_issued[m] <= 1'b0;
        refill_pending[m] <= 1'b0;
        refill_last[m] <= 2'd3;
      end else begin
        if (push_go[m]) begin
          push_valid[m] <= spare_valid[m] || push_enter[m];
          spare_valid[m] <= spare_valid[m] && push_enter[m];
        end else if (push_enter[m]) begin
          push_valid[m] <= 1'b1;
          spare_valid[m] <= push_valid[m];
        end
        if (conflict) begin
          push_priority[m] <= !push_wins;
        end
        refill_issued[m] <= refill_go[m];
        refill_pending[m] <= refill_issued[m];
        if (refill_go[m]) begin
          refill_last[m] <= refill_bank[m];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_go[m] || !push_valid[m]) begin
        if (spare_valid[m]) begin
          push_data[m] <= spare_data[m];
        end else begin
          push_data[m] <= head;
        end
      end
      if (push_enter[m]) begin
        spare_data[m] <= head;
      end
      if (refill_go[m]) begin
        refill_issued_bank[m] <= refill_bank[m];
      end
      if (refill_issued[m]) begin
        refill_pending_bank[m] <= refill_issued_bank[m];
      end
    end
  end

  // BANK POINTERS
  // Empty and full are registers, and the push and refill of a cycle only choose between their cases.
  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      queue_push[b] = push_write[b / 4] && (push_data[b / 4][12:10] == 3'(b));
      queue_refill[b] = refill_go[b / 4] && (refill_bank[b / 4] == 2'(b % 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_empty <= '1;
      queue_full <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        if (queue_push[b]) begin
          queue_write_pointer[b] <= queue_write_pointer[b] + 7'd1;
        end
        if (queue_refill[b]) begin
          queue_read_pointer[b] <= queue_read_pointer[b] + 7'd1;
        end
        if (queue_push[b] != queue_refill[b]) begin
          queue_empty[b] <= queue_refill[b] && queue_one[b];
          queue_full[b] <= queue_push[b] && queue_one_short[b];
        end
      end
    end
  end

  // HEAD BUFFERS
  // Refill data is taken straight from the macro output, which holds only for one cycle.
  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      if (refill_pending[b / 4] && (refill_pending_bank[b / 4] == 2'(b % 4))) begin
        insert_valid[b] = 1'b1;
        insert_data[b] = macro_read_data[b / 4];
      end else begin
        insert_valid[b] = push_bypass[b / 4] && (push_data[b / 4][12:10] == 3'(b));
        insert_data[b] = push_data[b / 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      next_valid <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        if (bq_pop[b] && head_valid[b]) begin
          head_valid[b] <= next_valid[b] || insert_valid[b];
          next_valid[b] <= next_valid[b] && insert_valid[b];
        end else if (insert_valid[b]) begin
          head_valid[b] <= 1'b1;
          next_valid[b] <= head_valid[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      if (bq_pop[b] && head_valid[b]) begin
        if (next_valid[b]) begin
          bq_data[b] <= next_data[b];
        end else begin
          bq_data[b] <= insert_data[b];
        end
        next_data[b] <= insert_data[b];
      end else if (!head_valid[b]) begin
        bq_data[b] <= insert_data[b];
      end else if (!next_valid[b]) begin
        next_data[b] <= insert_data[b];
      end
    end
  end

  assign bq_valid = head_valid;

endmodule
