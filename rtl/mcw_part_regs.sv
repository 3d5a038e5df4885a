// ----------------------------------------------------------------------------
// mcw_part_regs.sv : partition registers on the core register bus
// ----------------------------------------------------------------------------

module mcw_part_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        rbus_req,
  input  logic        rbus_we,
  input  logic [7:0]  rbus_addr,
  input  logic [31:0] rbus_wdata,
  output logic        rbus_ack,
  output logic [31:0] rbus_rdata,
  output logic        ingress_enable,
  output logic        group_cycle,
  output logic        group_write,
  output logic [7:0]  group_address,
  output logic [31:0] group_write_data,
  input  logic [31:0] group_read_data,
  output logic        bist_start,
  input  logic        bist_draining,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [7:0]  bist_fail,
  input  logic        bist_finish,
  input  logic        cell_accepted,
  input  logic        descriptor_issued,
  input  logic [3:0]  freed_vector,
  input  logic [8:0]  free_level0,
  input  logic [8:0]  free_level1
);

  // ==========================================================================
  // Offsets
  // ==========================================================================

  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] GROUP_ADDR  = 8'h01;
  localparam logic [7:0] GROUP_DATA  = 8'h02;
  localparam logic [7:0] BIST_CTRL   = 8'h03;
  localparam logic [7:0] BIST_STATUS = 8'h04;
  localparam logic [7:0] CELLS       = 8'h05;
  localparam logic [7:0] DESCRIPTORS = 8'h06;
  localparam logic [7:0] FREED       = 8'h07;
  localparam logic [7:0] FREE_LEVEL  = 8'h08;

  // ==========================================================================
  // Request and response stages
  // ==========================================================================

  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        respond;
  logic        respond_group;
  logic [7:0]  respond_address;
  logic        cell_event;
  logic        descriptor_event;
  logic [3:0]  freed_event;
  logic [31:0] cell_count;
  logic [31:0] descriptor_count;
  logic [31:0] freed_count;
  logic [2:0]  freed_now;

  // A group access owns the table in the cycle after the request, so the
  // cell write of that cycle is held off by this register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access        <= 1'b0;
      group_cycle   <= 1'b0;
      respond_group <= 1'b0;
    end else begin
      access        <= rbus_req;
      group_cycle   <= rbus_req && rbus_addr == GROUP_DATA && !bist_running;
      respond_group <= group_cycle && !access_write;
    end
  end

  // The answer runs on through a core reset. An access that has reached the
  // group table is then acknowledged, because the table keeps the write and a
  // repeat after the reset would write a second entry.
  always_ff @(posedge clock) begin
    respond  <= access;
    rbus_ack <= respond;
  end

  always_ff @(posedge clock) begin
    if (rbus_req) begin
      access_write   <= rbus_we;
      access_address <= rbus_addr;
      access_data    <= rbus_wdata;
    end
    if (access) begin
      respond_address <= access_address;
    end
  end

  assign group_write      = access_write;
  assign group_write_data = access_data;
  assign bist_start       = access && access_write && access_address == BIST_CTRL && access_data[0];

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ingress_enable <= 1'b0;
      group_address  <= 8'd0;
    end else begin
      if (access && access_write && access_address == CTRL) begin
        ingress_enable <= access_data[0];
      end
      if (bist_start || bist_draining || bist_running || bist_finish) begin
        ingress_enable <= 1'b0;
      end
      if (access && access_write && access_address == GROUP_ADDR) begin
        group_address <= access_data[7:0];
      end
      if (group_cycle && access_write) begin
        group_address <= group_address + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Events are registered before they count, because cell_accepted and
  // descriptor_issued come straight from the ingress and spine ports.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cell_event       <= 1'b0;
      descriptor_event <= 1'b0;
      freed_event      <= 4'd0;
    end else begin
      cell_event       <= cell_accepted;
      descriptor_event <= descriptor_issued;
      freed_event      <= freed_vector;
    end
  end

  assign freed_now = {2'd0, freed_event[0]} + {2'd0, freed_event[1]} + {2'd0, freed_event[2]} + {2'd0, freed_event[3]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cell_count       <= 32'd0;
      descriptor_count <= 32'd0;
      freed_count      <= 32'd0;
    end else begin
      cell_count       <= cell_count + {31'd0, cell_event};
      descriptor_count <= descriptor_count + {31'd0, descriptor_event};
      freed_count      <= freed_count + {29'd0, freed_now};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (respond_address)
      CTRL        : read_value = {31'd0, ingress_enable};
      GROUP_ADDR  : read_value = {24'd0, group_address};
      GROUP_DATA  : read_value = respond_group ? group_read_data : 32'd0;
      BIST_STATUS : read_value = {16'd0, bist_fail, 4'd0, bist_pass, bist_done, bist_running, bist_draining};
      CELLS       : read_value = cell_count;
      DESCRIPTORS : read_value = descriptor_count;
      FREED       : read_value = freed_count;
      FREE_LEVEL  : read_value = {7'd0, free_level1, 7'd0, free_level0};
      default     : read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (respond) begin
      rbus_rdata <= read_value;
    end
  end

endmodule
