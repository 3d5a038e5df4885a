// ----------------------------------------------------------------------------
// mcw_part.sv : multicast cell writer partition
// ----------------------------------------------------------------------------

module mcw_part #(
  parameter int DESC_DEPTH = 27
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [7:0]   ing_group,
  input  logic [255:0] ing_data,
  input  logic         rdreq_valid,
  input  logic [8:0]   rdreq_buf,
  output logic         rdata_valid,
  output logic [255:0] rdata_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [4:0]   desc_port,
  output logic [24:0]  desc_data,
  input  logic [15:0]  epoch,
  input  logic [15:0]  gwm,
  output logic         infl_valid,
  output logic [15:0]  infl_epoch,
  input  logic         rbus_req,
  input  logic         rbus_we,
  input  logic [7:0]   rbus_addr,
  input  logic [31:0]  rbus_wdata,
  output logic         rbus_ack,
  output logic [31:0]  rbus_rdata
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         accept;
  logic         skid_valid;
  logic [7:0]   skid_group;
  logic [255:0] skid_data;
  logic         read_valid;
  logic [8:0]   read_buffer;
  logic [1:0][7:0]   head;
  logic [1:0]   head_valid;
  logic [1:0][8:0]   level;
  logic [1:0][8:0]   level_next;
  logic         write0;
  logic         write1;
  logic         write_valid;
  logic [8:0]   write_buffer;
  logic [15:0]  stamp;
  logic         write_allowed;
  logic [1:0]   cell_enable;
  logic [1:0]   cell_write;
  logic [1:0][7:0]   cell_address;
  logic [255:0] cell_data;
  logic [3:0][127:0] cell_read_data;
  logic         stamp_enable;
  logic [6:0]   stamp_address;
  logic [63:0]  stamp_data;
  logic [63:0]  stamp_mask;
  logic [7:0]   lookup_address;
  logic [6:0]   scan_address;
  logic [63:0]  epoch_read_data;
  logic [3:0]   free_vector;
  logic [6:0]   free_row;
  logic         any_in_use;
  logic [1:0]   ring_read_enable;
  logic [1:0][5:0]   ring_read_address;
  logic [1:0][63:0]  ring_read_data;
  logic [1:0]   ring_write_enable;
  logic [1:0][5:0]   ring_write_address;
  logic [1:0][63:0]  ring_write_data;
  logic [1:0][63:0]  ring_write_mask;
  logic [31:0]  group_read_data;
  logic         replicator_room;
  logic         replicator_empty;
  logic         emit;
  logic [4:0]   emit_port;
  logic [8:0]   emit_buffer;
  logic [15:0]  emit_epoch;
  logic         lookup_valid;
  logic [15:0]  lookup_epoch;
  logic         cell_valid;
  logic [15:0]  cell_epoch;
  logic         queue_room;
  logic         queue_empty;
  logic         handoff;
  logic         queue_valid;
  logic [15:0]  queue_epoch;
  logic         ingress_enable;
  logic         group_cycle;
  logic         group_write;
  logic [7:0]   group_address;
  logic [31:0]  group_write_data;
  logic         bist_start;
  logic         draining;
  logic         running;
  logic         bist_done;
  logic         bist_pass;
  logic [7:0]   bist_fail;
  logic         bist_finish;
  logic         drained;
  logic         march_read;
  logic         march_write;
  logic         march_data;
  logic [7:0]   march_address;
  logic         march_epoch;
  logic         march_free;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  mcw_part_ingress u_ingress (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .scan_enable   (scan_en),
    .accept_enable (ingress_enable && !draining && !running),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_group     (ing_group),
    .ing_data      (ing_data),
    .accept        (accept),
    .head_valid    (skid_valid),
    .head_group    (skid_group),
    .head_data     (skid_data),
    .head_pop      (write_valid)
  );

  // ==========================================================================
  // Read port
  // ==========================================================================

  mcw_part_read u_read (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .scan_en        (scan_en),
    .running        (running),
    .rdreq_valid    (rdreq_valid),
    .rdreq_buf      (rdreq_buf),
    .request_valid  (read_valid),
    .request_buffer (read_buffer),
    .bank0_data     ({cell_read_data[1], cell_read_data[0]}),
    .bank1_data     ({cell_read_data[3], cell_read_data[2]}),
    .rdata_valid    (rdata_valid),
    .rdata_data     (rdata_data)
  );

  // ==========================================================================
  // Bank steering and write
  // ==========================================================================

  assign write_allowed = replicator_room && !group_cycle && !running;

  mcw_part_steer u_steer (
    .clock               (core_clk),
    .reset_n             (core_rst_n),
    .epoch               (epoch),
    .skid_valid          (skid_valid),
    .skid_group          (skid_group),
    .skid_data           (skid_data),
    .write_allowed       (write_allowed),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .head0               (head[0]),
    .head_valid0         (head_valid[0]),
    .level_next0         (level_next[0]),
    .head1               (head[1]),
    .head_valid1         (head_valid[1]),
    .level_next1         (level_next[1]),
    .write0              (write0),
    .write1              (write1),
    .write_valid         (write_valid),
    .write_buffer        (write_buffer),
    .stamp               (stamp),
    .cell_enable         (cell_enable),
    .cell_write          (cell_write),
    .cell_address        (cell_address),
    .cell_data           (cell_data),
    .epoch_write_enable  (stamp_enable),
    .epoch_write_address (stamp_address),
    .epoch_write_data    (stamp_data),
    .epoch_write_mask    (stamp_mask),
    .group_address       (lookup_address)
  );

  // ==========================================================================
  // Free lists
  // ==========================================================================

  mcw_part_free_list u_free_list_b0 (
    .clock              (core_clk),
    .reset_n            (core_rst_n),
    .clear              (bist_finish),
    .pop                (write0),
    .free_enable        (free_row[6] == 1'b0),
    .free_vector        (free_vector),
    .free_row           (free_row[5:0]),
    .head               (head[0]),
    .head_valid         (head_valid[0]),
    .level              (level[0]),
    .level_next         (level_next[0]),
    .ring_read_enable   (ring_read_enable[0]),
    .ring_read_address  (ring_read_address[0]),
    .ring_read_data     (ring_read_data[0]),
    .ring_write_enable  (ring_write_enable[0]),
    .ring_write_address (ring_write_address[0]),
    .ring_write_data    (ring_write_data[0]),
    .ring_write_mask    (ring_write_mask[0])
  );

  mcw_part_free_list u_free_list_b1 (
    .clock              (core_clk),
    .reset_n            (core_rst_n),
    .clear              (bist_finish),
    .pop                (write1),
    .free_enable        (free_row[6] == 1'b1),
    .free_vector        (free_vector),
    .free_row           (free_row[5:0]),
    .head               (head[1]),
    .head_valid         (head_valid[1]),
    .level              (level[1]),
    .level_next         (level_next[1]),
    .ring_read_enable   (ring_read_enable[1]),
    .ring_read_address  (ring_read_address[1]),
    .ring_read_data     (ring_read_data[1]),
    .ring_write_enable  (ring_write_enable[1]),
    .ring_write_address (ring_write_address[1]),
    .ring_write_data    (ring_write_data[1]),
    .ring_write_mask    (ring_write_mask[1])
  );

  // ==========================================================================
  // Reclaim scanner
  // ==========================================================================

  mcw_part_scanner u_scanner (
    .clock              (core_clk),
    .reset_n            (core_rst_n),
    .running            (running),
    .gwm                (gwm),
    .write0             (write0),
    .write1             (write1),
    .head0              (head[0]),
    .head1              (head[1]),
    .epoch_read_address (scan_address),
    .epoch_read_data    (epoch_read_data),
    .free_vector        (free_vector),
    .free_row           (free_row),
    .any_in_use         (any_in_use)
  );

  // ==========================================================================
  // Replicator and descriptor queue
  // ==========================================================================

  mcw_part_replicator u_replicator (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_epoch  (stamp),
    .group_mask   (group_read_data),
    .room         (replicator_room),
    .queue_room   (queue_room),
    .emit         (emit),
    .emit_port    (emit_port),
    .emit_buffer  (emit_buffer),
    .emit_epoch   (emit_epoch),
    .lookup_valid (lookup_valid),
    .lookup_epoch (lookup_epoch),
    .head_valid   (cell_valid),
    .head_epoch   (cell_epoch),
    .empty        (replicator_empty)
  );

  mcw_part_desc_queue #(
    .DEPTH (DESC_DEPTH)
  ) u_desc_queue (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .scan_enable  (scan_en),
    .push         (emit),
    .push_port    (emit_port),
    .push_buffer  (emit_buffer),
    .push_epoch   (emit_epoch),
    .room         (queue_room),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_port    (desc_port),
    .desc_data    (desc_data),
    .handoff      (handoff),
    .oldest_valid (queue_valid),
    .oldest_epoch (queue_epoch),
    .empty        (queue_empty)
  );

  // ==========================================================================
  // In-flight epoch
  // ==========================================================================

  mcw_part_inflight #(
    .HOLD (24)
  ) u_inflight (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .stamp         (stamp),
    .handoff       (handoff),
    .handoff_epoch (desc_data[15:0]),
    .queue_valid   (queue_valid),
    .queue_epoch   (queue_epoch),
    .cell_valid    (cell_valid),
    .cell_epoch    (cell_epoch),
    .lookup_valid  (lookup_valid),
    .lookup_epoch  (lookup_epoch),
    .infl_valid    (infl_valid),
    .infl_epoch    (infl_epoch)
  );

  // ==========================================================================
  // Registers and BIST
  // ==========================================================================

  mcw_part_regs u_regs (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .rbus_req          (rbus_req),
    .rbus_we           (rbus_we),
    .rbus_addr         (rbus_addr),
    .rbus_wdata        (rbus_wdata),
    .rbus_ack          (rbus_ack),
    .rbus_rdata        (rbus_rdata),
    .ingress_enable    (ingress_enable),
    .group_cycle       (group_cycle),
    .group_write       (group_write),
    .group_address     (group_address),
    .group_write_data  (group_write_data),
    .group_read_data   (group_read_data),
    .bist_start        (bist_start),
    .bist_draining     (draining),
    .bist_running      (running),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .bist_finish       (bist_finish),
    .cell_accepted     (accept),
    .descriptor_issued (handoff),
    .freed_vector      (free_vector),
    .free_level0       (level[0]),
    .free_level1       (level[1])
  );

  // Drained one cycle after every holder is empty and ingress is closed
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= draining && !ing_ready && !skid_valid && replicator_empty && queue_empty && !any_in_use;
    end
  end

  mcw_part_bist u_bist (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .start         (bist_start),
    .drained       (drained),
    .draining      (draining),
    .running       (running),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail),
    .finish        (bist_finish),
    .march_read    (march_read),
    .march_write   (march_write),
    .march_data    (march_data),
    .march_address (march_address),
    .cell_data     (cell_read_data),
    .epoch_data    (epoch_read_data),
    .free_data     (ring_read_data),
    .group_data    (group_read_data)
  );

  assign march_epoch = march_address[7] == 1'b0;
  assign march_free  = march_address[7:6] == 2'd0;

  // ==========================================================================
  // Cell banks
  // ==========================================================================

  logic         bank_enable [4];
  logic         bank_write [4];
  logic [7:0]   bank_address [4];
  logic [127:0] bank_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_cell_pins
    assign bank_enable[m]  = running ? (march_read || march_write) : cell_enable[m/2];
    assign bank_write[m]   = running ? march_write : cell_write[m/2];
    assign bank_address[m] = running ? march_address : cell_address[m/2];
    assign bank_data[m]    = running ? {128{march_data}} : cell_data[128*(m%2) +: 128];
  end

  mcw_ram_cell u_cell_b0_lo (
    .clock      (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .read_data  (cell_read_data[0])
  );

  mcw_ram_cell u_cell_b0_hi (
    .clock      (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .read_data  (cell_read_data[1])
  );

  mcw_ram_cell u_cell_b1_lo (
    .clock      (core_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .read_data  (cell_read_data[2])
  );

  mcw_ram_cell u_cell_b1_hi (
    .clock      (core_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .read_data  (cell_read_data[3])
  );

  // ==========================================================================
  // Epoch table
  // ==========================================================================

  mcw_rf_epoch u_epoch_table (
    .clock         (core_clk),
    .read_enable   (running ? march_read && march_epoch : 1'b1),
    .read_address  (running ? march_address[6:0] : scan_address),
    .read_data     (epoch_read_data),
    .write_enable  (running ? march_write && march_epoch : stamp_enable),
    .write_address (running ? march_address[6:0] : stamp_address),
    .write_data    (running ? {64{march_data}} : stamp_data),
    .write_mask    (running ? {64{1'b1}} : stamp_mask)
  );

  // ==========================================================================
  // Free list rings
  // ==========================================================================

  mcw_rf_free u_free_b0 (
    .clock         (core_clk),
    .read_enable   (running ? march_read && march_free : ring_read_enable[0]),
    .read_address  (running ? march_address[5:0] : ring_read_address[0]),
    .read_data     (ring_read_data[0]),
    .write_enable  (running ? march_write && march_free : ring_write_enable[0]),
    .write_address (running ? march_address[5:0] : ring_write_address[0]),
    .write_data    (running ? {64{march_data}} : ring_write_data[0]),
    .write_mask    (running ? {64{1'b1}} : ring_write_mask[0])
  );

  mcw_rf_free u_free_b1 (
    .clock         (core_clk),
    .read_enable   (running ? march_read && march_free : ring_read_enable[1]),
    .read_address  (running ? march_address[5:0] : ring_read_address[1]),
    .read_data     (ring_read_data[1]),
    .write_enable  (running ? march_write && march_free : ring_write_enable[1]),
    .write_address (running ? march_address[5:0] : ring_write_address[1]),
    .write_data    (running ? {64{march_data}} : ring_write_data[1]),
    .write_mask    (running ? {64{1'b1}} : ring_write_mask[1])
  );

  // ==========================================================================
  // Group table
  // ==========================================================================

  mcw_ram_group u_group_table (
    .clock      (core_clk),
    .enable     (running ? march_read || march_write : group_cycle || write_valid),
    .write      (running ? march_write : group_cycle && group_write),
    .address    (running ? march_address : (group_cycle ? group_address : lookup_address)),
    .write_data (running ? {32{march_data}} : group_write_data),
    .read_data  (group_read_data)
  );

endmodule
