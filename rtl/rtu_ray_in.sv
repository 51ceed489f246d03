// Dispatcher port: holding buffer, slot check and ray store.
module rtu_ray_in
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // DISPATCHER
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,

  // SLOT TABLE
  output logic         ray_acc_valid,
  output logic [7:0]   ray_acc_slot,
  output logic [7:0]   free_slot,
  input  logic         free_ok,

  // SETUP
  output logic         setup_in_valid,
  output logic [255:0] setup_in_ray,

  // TAG READ
  input  logic         tag_rd_valid,
  input  logic [7:0]   tag_rd_slot,
  output logic         tag_rd_ready,
  output logic [15:0]  tag_rd_data,

  // CONVERSION REQUESTS
  input  logic [TILES-1:0] cv_req
);

  // HOLDING BUFFER
  // A ray stays at least two cycles (slot presented, then answered) and ray_ready is registered,
  // so three entries are needed to take one ray a cycle.
  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0][255:0] entry;
  logic [1:0]        count;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [1:0]        second_pointer;      // entry behind the head
  logic [1:0]        third_pointer;
  logic              take;
  logic              leave;
  logic [1:0]        count_next;
  logic [1:0]        read_pointer_next;
  logic [255:0]      head_entry;
  logic [ENTRIES-1:0][7:0] entry_slot;
  logic              conversion_waiting;  // a feeder asked for a conversion in the last cycle

  // SLOT CHECK
  logic              present_valid;       // free_slot names an entry in this cycle
  logic              present_second;      // that entry is the one behind the head
  logic              asked_valid;         // free_ok answers an entry in this cycle
  logic              asked_second;
  logic              asked_valid_next;
  logic              asked_second_next;
  logic              present_second_kept;  // without a ray taken at this edge
  logic              present_second_taken; // with a ray taken at this edge
  logic              present_second_next;
  logic [1:0]        count_kept;
  logic              taken_new;            // a taken ray is the entry that free_slot names next
  logic [7:0]        head_slot;
  logic [7:0]        second_slot;
  logic [7:0]        third_slot;
  logic [7:0]        head_slot_next;       // after the leave, before the take
  logic [7:0]        second_slot_next;
  logic [7:0]        free_slot_kept;
  logic [7:0]        free_slot_taken;
  logic              same_slot;

  // RAY STORE
  logic              store_write;
  logic              store_enable;
  logic [7:0]        store_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]      store_read_data;     // only the tag is read back
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] step(input logic [1:0] pointer);
    step = (pointer == 2'(ENTRIES - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign take = ray_valid && ray_ready;
  assign leave = (count != 2'd0) && asked_valid && !asked_second && free_ok;

  assign count_next = count + 2'(take) - 2'(leave);
  assign second_pointer = step(read_pointer);
  assign third_pointer = step(second_pointer);
  assign read_pointer_next = leave ? second_pointer : read_pointer;

  // A pointer of 3 never occurs, and it reads entry 1 here so that no read falls outside the buffer
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_slot
    assign entry_slot[e] = entry[e][231:224];
  end

  assign head_entry = (read_pointer == 2'd2) ? entry[2] : entry[read_pointer[0]];
  assign head_slot = (read_pointer == 2'd2) ? entry_slot[2] : entry_slot[read_pointer[0]];
  assign second_slot = (second_pointer == 2'd2) ? entry_slot[2] : entry_slot[second_pointer[0]];
  assign third_slot = (third_pointer == 2'd2) ? entry_slot[2] : entry_slot[third_pointer[0]];

  // An answer follows its entry when the head leaves, except where both share a slot
  assign same_slot = second_slot == head_slot;

  always_comb begin
    if (!leave) begin
      asked_valid_next = present_valid;
      asked_second_next = present_second;
    end else begin
      asked_valid_next = present_valid && present_second && !same_slot;
      asked_second_next = 1'b0;
    end
  end

  // Ask about the entry behind the head while the head has its answer, so that the next
  // head has its own answer when it moves up; a head without an answer is asked about first.
  // The port's valid arrives late, so the case with a ray taken and the case without are both
  // formed from registers, and the take only selects between them.
  assign count_kept = count - 2'(leave);
  assign present_second_kept = asked_valid_next && !asked_second_next && (count_kept >= 2'd2);
  assign present_second_taken = asked_valid_next && !asked_second_next && (count_kept != 2'd0);
  assign present_second_next = take ? present_second_taken : present_second_kept;

  // next slot, taken or not
  assign head_slot_next = leave ? second_slot : head_slot;
  assign second_slot_next = leave ? third_slot : second_slot;
  assign taken_new = present_second_taken ? (count_kept == 2'd1) : (count_kept == 2'd0);

  assign free_slot_kept = present_second_kept ? second_slot_next : head_slot_next;
  assign free_slot_taken = taken_new ? ray_data[231:224]
                                     : (present_second_taken ? second_slot_next : head_slot_next);

  // BUFFER CONTROL
  // Setup writes take the setup store's port ahead of the conversions, so the port takes no ray while a
  // conversion waits, to keep new rays from holding back the pairs of the rays already live.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      ray_ready <= 1'b0;
      conversion_waiting <= 1'b0;
      present_valid <= 1'b0;
      present_second <= 1'b0;
      asked_valid <= 1'b0;
      asked_second <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer_next;
      write_pointer <= take ? step(write_pointer) : write_pointer;
      ray_ready <= (count_next != 2'(ENTRIES)) && !conversion_waiting;
      conversion_waiting <= cv_req != '0;
      present_valid <= count_next != 2'd0;
      present_second <= present_second_next;
      asked_valid <= asked_valid_next;
      asked_second <= asked_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= ray_data;
    end
    if (take) begin
      free_slot <= free_slot_taken;
    end else begin
      free_slot <= free_slot_kept;
    end
  end

  // NOTICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_acc_valid <= 1'b0;
      setup_in_valid <= 1'b0;
      store_write <= 1'b0;
      tag_rd_ready <= 1'b0;
    end else begin
      ray_acc_valid <= take;
      setup_in_valid <= leave;
      store_write <= leave;
      tag_rd_ready <= !leave;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ray_acc_slot <= ray_data[231:224];
    end
    if (leave) begin
      setup_in_ray <= head_entry;
    end
  end

  // RAY STORE
  // The ray is written in the cycle after it leaves; tag reads take the other cycles.
  assign store_enable = store_write || (tag_rd_valid && tag_rd_ready);
  assign store_address = store_write ? setup_in_ray[231:224] : tag_rd_slot;

  rtu_sram_256x256 u_ray_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (setup_in_ray),
    .read_data  (store_read_data)
  );

  // The tag is loaded in every cycle, with no enable behind the macro output, because the slot table
  // reads it only in the cycle after a tag read's data arrives.
  always_ff @(posedge clk) begin
    tag_rd_data <= store_read_data[249:234];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && count == 2'(ENTRIES)))
        else $error("holding buffer overflow");
      assert (!leave || $past(free_slot) == head_slot)
        else $error("head of slot %0d left on the answer for slot %0d", head_slot, $past(free_slot));
    end
  end

endmodule
