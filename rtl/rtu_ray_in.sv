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
  output logic [15:0]  tag_rd_data
);

  // HOLDING BUFFER
  logic [1:0][255:0] entry;
  logic [1:0]        count;
  logic              read_pointer;
  logic              write_pointer;
  logic              take;
  logic              leave;
  logic [1:0]        count_next;
  logic              read_pointer_next;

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

  assign take = ray_valid && ray_ready;
  assign leave = (count != 2'd0) && asked_valid && !asked_second && free_ok;

  assign count_next = count + 2'(take) - 2'(leave);
  assign read_pointer_next = read_pointer ^ leave;

  // An answer follows its entry when the head leaves, except where both share a slot
  assign same_slot = entry[!read_pointer][231:224] == entry[read_pointer][231:224];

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
  assign present_second_kept = asked_valid_next && !asked_second_next && (count_kept == 2'd2);
  assign present_second_taken = asked_valid_next && !asked_second_next && (count_kept == 2'd1);
  assign present_second_next = take ? present_second_taken : present_second_kept;

  // next slot, taken or not
  assign taken_new = present_second_taken ^ (write_pointer == read_pointer_next);

  assign free_slot_kept = present_second_kept ? entry[!read_pointer_next][231:224]
                                              : entry[read_pointer_next][231:224];
  assign free_slot_taken = taken_new ? ray_data[231:224]
                                     : entry[read_pointer_next ^ present_second_taken][231:224];

  // BUFFER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ray_ready <= 1'b0;
      present_valid <= 1'b0;
      present_second <= 1'b0;
      asked_valid <= 1'b0;
      asked_second <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer ^ take;
      ray_ready <= count_next != 2'd2;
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
      setup_in_ray <= entry[read_pointer];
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

endmodule
