// Orangelotus-WGA top: west ingress and tile broadcast, twelve hardened tiles, collection into six
// result memories, amax history and next scale, and the east egress with its trailer. Slots of four
// passes let a pass drain while later passes run, each working from its own descriptor. Every signal
// between the west strip (u_ingress, u_config), the east strip (u_collect, u_slots, u_amax, u_egress
// and the memories) and the north band (u_status) runs from a flop to a flop. The tiles are instances
// u_tile_<row>_<column> and the result memories u_result_mem_<m>, where memory m holds tiles 2m and
// 2m + 1.
module wga_top
  import wga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   w_valid,
  input  logic                   w_type,
  input  logic [WEST_BITS-1:0]   w_data,
  output logic                   w_ready,

  output logic                   e_valid,
  output logic                   e_last,
  output logic [RESULT_BITS-1:0] e_data,
  input  logic                   e_ready,

  output logic                   st_busy,
  output logic                   st_done,
  output logic                   st_error,
  output logic                   st_special,

  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // Reset, registered once here, then again in every strip module and in every tile
  // Each strip module and each tile takes its reset from a register of its own, loaded from rst_q,
  // so that the copy can sit beside its flops while rst_q stays by the south pin. The copies are
  // identical, so they carry keep to stop synthesis from merging them back into one.
  logic             rst_q;
  logic [TILES-1:0] tile_reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset[tile] <= rst_q;
    end
  end

  // Ingress and broadcast
  logic [TILES-1:0]                op_valid;
  logic [ROWS-1:0]                 op_first;
  logic [ROWS-1:0]                 op_last;
  logic [ROWS-1:0][ACC_BITS-1:0]   op_acc;
  logic [TILES-1:0]                op_en;
  logic [ROWS-1:0][BLOCK_BITS-1:0] op_grad;
  logic [COLS-1:0][BLOCK_BITS-1:0] op_act;

  logic                            accept_packet;
  logic                            accept_start;
  logic                            pass_started;
  logic                            pass_in_flight;
  logic [SLOTS-1:0]                descriptor_open;
  logic                            packet_valid;
  logic [IMAGE_BITS-1:0]           packet_image;
  logic                            drain_valid;
  logic [SLOT_BITS-1:0]            drain_slot;

  logic [TILES-1:0]                staged_mask;
  logic [7:0]                      staged_length;
  logic [7:0]                      staged_sub;
  logic                            staged_format;
  logic                            clear_pending;

  logic [SLOTS-1:0]                slot_freed;
  logic [SLOTS-1:0]                slot_ready;
  logic                            word_sent;

  wga_top_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .w_valid         (w_valid),
    .w_type          (w_type),
    .w_data          (w_data),
    .w_ready         (w_ready),
    .staged_mask     (staged_mask),
    .staged_length   (staged_length),
    .slot_freed      (slot_freed),
    .slot_ready      (slot_ready),
    .word_sent       (word_sent),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_acc          (op_acc),
    .op_en           (op_en),
    .op_grad         (op_grad),
    .op_act          (op_act),
    .accept_packet   (accept_packet),
    .accept_start    (accept_start),
    .pass_started    (pass_started),
    .pass_in_flight  (pass_in_flight),
    .descriptor_open (descriptor_open),
    .packet_valid    (packet_valid),
    .packet_image    (packet_image),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot)
  );

  // Configuration
  logic history_clear;
  logic config_error;
  logic error_clear;
  logic special_clear;

  wga_top_config u_config (
    .clk            (clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .accept_packet  (accept_packet),
    .accept_start   (accept_start),
    .packet_valid   (packet_valid),
    .packet_image   (packet_image),
    .pass_started   (pass_started),
    .pass_in_flight (pass_in_flight),
    .staged_mask    (staged_mask),
    .staged_length  (staged_length),
    .staged_sub     (staged_sub),
    .staged_format  (staged_format),
    .clear_pending  (clear_pending),
    .history_clear  (history_clear),
    .config_error   (config_error),
    .error_clear    (error_clear),
    .special_clear  (special_clear)
  );

  // Slots
  logic                            drain_next;
  logic [SLOT_BITS-1:0]            drain_next_slot;
  logic                            pass_error;
  logic [SLOT_BITS-1:0]            pass_error_slot;
  logic [SLOTS-1:0][ACC_BITS:0]    drained;
  logic [SLOTS-1:0]                slot_error;
  logic [SLOTS-1:0][TILES-1:0]     desc_mask;
  logic [SLOTS-1:0][7:0]           desc_sub;
  logic [SLOTS-1:0]                desc_format;
  logic [SLOTS-1:0]                desc_clear;

  wga_top_slots u_slots (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .descriptor_open (descriptor_open),
    .staged_mask     (staged_mask),
    .staged_sub      (staged_sub),
    .staged_format   (staged_format),
    .clear_pending   (clear_pending),
    .drain_next      (drain_next),
    .drain_next_slot (drain_next_slot),
    .pass_error      (pass_error),
    .pass_error_slot (pass_error_slot),
    .slot_freed      (slot_freed),
    .drained         (drained),
    .error           (slot_error),
    .desc_mask       (desc_mask),
    .desc_sub        (desc_sub),
    .desc_format     (desc_format),
    .desc_clear      (desc_clear)
  );

  // Tiles
  logic [TILES-1:0]                  res_valid;
  logic [TILES-1:0][ACC_BITS-1:0]    res_acc;
  logic [TILES-1:0][31:0]            res_data;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  wga_tile u_tile_0_0 (
    .clk       (clk),
    .rst_n     (tile_reset[0]),
    .op_valid  (op_valid[0]),
    .op_first  (op_first[0]),
    .op_last   (op_last[0]),
    .op_acc    (op_acc[0]),
    .op_en     (op_en[0]),
    .op_grad   (op_grad[0]),
    .op_act    (op_act[0]),
    .res_valid (res_valid[0]),
    .res_acc   (res_acc[0]),
    .res_data  (res_data[0]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );
  wga_tile u_tile_0_1 (
    .clk       (clk),
    .rst_n     (tile_reset[1]),
    .op_valid  (op_valid[1]),
    .op_first  (op_first[0]),
    .op_last   (op_last[0]),
    .op_acc    (op_acc[0]),
    .op_en     (op_en[1]),
    .op_grad   (op_grad[0]),
    .op_act    (op_act[1]),
    .res_valid (res_valid[1]),
    .res_acc   (res_acc[1]),
    .res_data  (res_data[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );
  wga_tile u_tile_0_2 (
    .clk       (clk),
    .rst_n     (tile_reset[2]),
    .op_valid  (op_valid[2]),
    .op_first  (op_first[0]),
    .op_last   (op_last[0]),
    .op_acc    (op_acc[0]),
    .op_en     (op_en[2]),
    .op_grad   (op_grad[0]),
    .op_act    (op_act[2]),
    .res_valid (res_valid[2]),
    .res_acc   (res_acc[2]),
    .res_data  (res_data[2]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );
  wga_tile u_tile_0_3 (
    .clk       (clk),
    .rst_n     (tile_reset[3]),
    .op_valid  (op_valid[3]),
    .op_first  (op_first[0]),
    .op_last   (op_last[0]),
    .op_acc    (op_acc[0]),
    .op_en     (op_en[3]),
    .op_grad   (op_grad[0]),
    .op_act    (op_act[3]),
    .res_valid (res_valid[3]),
    .res_acc   (res_acc[3]),
    .res_data  (res_data[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );
  wga_tile u_tile_1_0 (
    .clk       (clk),
    .rst_n     (tile_reset[4]),
    .op_valid  (op_valid[4]),
    .op_first  (op_first[1]),
    .op_last   (op_last[1]),
    .op_acc    (op_acc[1]),
    .op_en     (op_en[4]),
    .op_grad   (op_grad[1]),
    .op_act    (op_act[0]),
    .res_valid (res_valid[4]),
    .res_acc   (res_acc[4]),
    .res_data  (res_data[4]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );
  wga_tile u_tile_1_1 (
    .clk       (clk),
    .rst_n     (tile_reset[5]),
    .op_valid  (op_valid[5]),
    .op_first  (op_first[1]),
    .op_last   (op_last[1]),
    .op_acc    (op_acc[1]),
    .op_en     (op_en[5]),
    .op_grad   (op_grad[1]),
    .op_act    (op_act[1]),
    .res_valid (res_valid[5]),
    .res_acc   (res_acc[5]),
    .res_data  (res_data[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );
  wga_tile u_tile_1_2 (
    .clk       (clk),
    .rst_n     (tile_reset[6]),
    .op_valid  (op_valid[6]),
    .op_first  (op_first[1]),
    .op_last   (op_last[1]),
    .op_acc    (op_acc[1]),
    .op_en     (op_en[6]),
    .op_grad   (op_grad[1]),
    .op_act    (op_act[2]),
    .res_valid (res_valid[6]),
    .res_acc   (res_acc[6]),
    .res_data  (res_data[6]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );
  wga_tile u_tile_1_3 (
    .clk       (clk),
    .rst_n     (tile_reset[7]),
    .op_valid  (op_valid[7]),
    .op_first  (op_first[1]),
    .op_last   (op_last[1]),
    .op_acc    (op_acc[1]),
    .op_en     (op_en[7]),
    .op_grad   (op_grad[1]),
    .op_act    (op_act[3]),
    .res_valid (res_valid[7]),
    .res_acc   (res_acc[7]),
    .res_data  (res_data[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );
  wga_tile u_tile_2_0 (
    .clk       (clk),
    .rst_n     (tile_reset[8]),
    .op_valid  (op_valid[8]),
    .op_first  (op_first[2]),
    .op_last   (op_last[2]),
    .op_acc    (op_acc[2]),
    .op_en     (op_en[8]),
    .op_grad   (op_grad[2]),
    .op_act    (op_act[0]),
    .res_valid (res_valid[8]),
    .res_acc   (res_acc[8]),
    .res_data  (res_data[8]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[8]),
    .scan_out  (tile_scan_out[8])
  );
  wga_tile u_tile_2_1 (
    .clk       (clk),
    .rst_n     (tile_reset[9]),
    .op_valid  (op_valid[9]),
    .op_first  (op_first[2]),
    .op_last   (op_last[2]),
    .op_acc    (op_acc[2]),
    .op_en     (op_en[9]),
    .op_grad   (op_grad[2]),
    .op_act    (op_act[1]),
    .res_valid (res_valid[9]),
    .res_acc   (res_acc[9]),
    .res_data  (res_data[9]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[9]),
    .scan_out  (tile_scan_out[9])
  );
  wga_tile u_tile_2_2 (
    .clk       (clk),
    .rst_n     (tile_reset[10]),
    .op_valid  (op_valid[10]),
    .op_first  (op_first[2]),
    .op_last   (op_last[2]),
    .op_acc    (op_acc[2]),
    .op_en     (op_en[10]),
    .op_grad   (op_grad[2]),
    .op_act    (op_act[2]),
    .res_valid (res_valid[10]),
    .res_acc   (res_acc[10]),
    .res_data  (res_data[10]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[10]),
    .scan_out  (tile_scan_out[10])
  );
  wga_tile u_tile_2_3 (
    .clk       (clk),
    .rst_n     (tile_reset[11]),
    .op_valid  (op_valid[11]),
    .op_first  (op_first[2]),
    .op_last   (op_last[2]),
    .op_acc    (op_acc[2]),
    .op_en     (op_en[11]),
    .op_grad   (op_grad[2]),
    .op_act    (op_act[3]),
    .res_valid (res_valid[11]),
    .res_acc   (res_acc[11]),
    .res_data  (res_data[11]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[11]),
    .scan_out  (tile_scan_out[11])
  );

  // Scan: top chain 2t + h runs through chains 2h and 2h + 1 of tile t
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_scan
    assign tile_scan_in[tile] = {tile_scan_out[tile][2], scan_in[2*tile+1],
                                 tile_scan_out[tile][0], scan_in[2*tile]};
    assign scan_out[2*tile] = tile_scan_out[tile][1];
    assign scan_out[2*tile+1] = tile_scan_out[tile][3];
  end

  // Collection
  logic                                    tail_next;
  logic                                    collect_valid;
  logic [ACC_BITS-1:0]                     collect_acc;
  logic [SLOT_BITS-1:0]                    collect_slot;
  logic [TILES-1:0][31:0]                  collect_data;
  logic [RESULT_MEMS-1:0]                  write_next;
  logic [RESULT_MEMS-1:0]                  write_enable;
  logic [RESULT_MEMS-1:0][RESULT_ADDRESS_BITS-1:0] write_address;
  logic [RESULT_MEMS-1:0][RESULT_BITS-1:0] write_data;
  logic                                    tile_error;

  wga_top_collect u_collect (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_acc       (op_acc[0]),
    .drain_slot      (drain_slot),
    .desc_mask       (desc_mask),
    .res_valid       (res_valid),
    .res_acc         (res_acc),
    .res_data        (res_data),
    .drain_next      (drain_next),
    .drain_next_slot (drain_next_slot),
    .tail_next       (tail_next),
    .collect_valid   (collect_valid),
    .collect_acc     (collect_acc),
    .collect_slot    (collect_slot),
    .collect_data    (collect_data),
    .write_next      (write_next),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .pass_error      (pass_error),
    .pass_error_slot (pass_error_slot),
    .tile_error      (tile_error)
  );

  // Result memories
  logic [RESULT_MEMS-1:0]                  read_next;
  logic [RESULT_MEMS-1:0]                  read_enable;
  logic [RESULT_ADDRESS_BITS-1:0]          read_address;
  logic [RESULT_MEMS-1:0][RESULT_BITS-1:0] read_data;

  wga_result_mem u_result_mem_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_next    (write_next[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_next     (read_next[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );
  wga_result_mem u_result_mem_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_next    (write_next[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_next     (read_next[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );
  wga_result_mem u_result_mem_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_next    (write_next[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_next     (read_next[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2])
  );
  wga_result_mem u_result_mem_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_next    (write_next[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_next     (read_next[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[3])
  );
  wga_result_mem u_result_mem_4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_next    (write_next[4]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .read_next     (read_next[4]),
    .read_enable   (read_enable[4]),
    .read_address  (read_address),
    .read_data     (read_data[4])
  );
  wga_result_mem u_result_mem_5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_next    (write_next[5]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .read_next     (read_next[5]),
    .read_enable   (read_enable[5]),
    .read_address  (read_address),
    .read_data     (read_data[5])
  );

  // amax and history
  logic                            history_enable;
  logic                            history_write;
  logic [HISTORY_ADDRESS_BITS-1:0] history_address;
  logic [HISTORY_BITS-1:0]         history_write_data;
  logic [HISTORY_BITS-1:0]         history_read_data;
  logic [SLOTS-1:0]                ready;
  logic [SLOTS-1:0][31:0]          amax;
  logic [SLOTS-1:0][7:0]           scale;

  wga_top_amax u_amax (
    .clk                (clk),
    .rst_q              (rst_q),
    .scan_en            (scan_en),
    .collect_valid      (collect_valid),
    .collect_acc        (collect_acc),
    .collect_slot       (collect_slot),
    .tail_next          (tail_next),
    .collect_data       (collect_data),
    .desc_sub           (desc_sub),
    .desc_format        (desc_format),
    .desc_clear         (desc_clear),
    .history_clear      (history_clear),
    .slot_freed         (slot_freed),
    .history_enable     (history_enable),
    .history_write      (history_write),
    .history_address    (history_address),
    .history_write_data (history_write_data),
    .history_read_data  (history_read_data),
    .ready              (ready),
    .slot_ready         (slot_ready),
    .amax               (amax),
    .scale              (scale)
  );

  wga_history_mem u_history_mem (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  // Egress
  logic trailer_taken;
  logic trailer_special;

  wga_top_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .e_valid         (e_valid),
    .e_last          (e_last),
    .e_data          (e_data),
    .e_ready         (e_ready),
    .drained         (drained),
    .ready           (ready),
    .error           (slot_error),
    .desc_mask       (desc_mask),
    .desc_sub        (desc_sub),
    .desc_format     (desc_format),
    .desc_clear      (desc_clear),
    .amax            (amax),
    .scale           (scale),
    .read_next       (read_next),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .slot_freed      (slot_freed),
    .word_sent       (word_sent),
    .trailer_taken   (trailer_taken),
    .trailer_special (trailer_special)
  );

  // Status
  wga_top_status u_status (
    .clk             (clk),
    .rst_q           (rst_q),
    .pass_started    (pass_started),
    .trailer_taken   (trailer_taken),
    .trailer_special (trailer_special),
    .tile_error      (tile_error),
    .config_error    (config_error),
    .error_clear     (error_clear),
    .special_clear   (special_clear),
    .st_busy         (st_busy),
    .st_done         (st_done),
    .st_error        (st_error),
    .st_special      (st_special)
  );

endmodule
