// ----------------------------------------------------------------------------
// mcw_top_reg_core.sv : register decoder, top registers and register bus
// ----------------------------------------------------------------------------

module mcw_top_reg_core (
  input  logic              core_clk,
  input  logic              core_reset_n,

  input  logic              request,
  input  logic              request_we,
  input  logic [15:0]       request_addr,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  output logic [2:0]        step_exponent,
  input  logic [15:0]       epoch,
  input  logic [15:0]       gwm,
  input  logic              epoch_held,

  output logic [7:0]        rbus_req,
  output logic              rbus_we,
  output logic [7:0]        rbus_addr,
  output logic [31:0]       rbus_wdata,
  input  logic [7:0]        rbus_ack,
  input  logic [7:0][31:0]  rbus_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] BLOCK_ID          = 32'h4D43_5701;
  localparam logic [2:0]  ADDR_ID           = 3'd0;
  localparam logic [2:0]  ADDR_EPOCH_STEP   = 3'd1;
  localparam logic [2:0]  ADDR_EPOCH        = 3'd2;
  localparam logic [2:0]  ADDR_GWM          = 3'd3;
  localparam logic [2:0]  ADDR_STATUS       = 3'd4;
  localparam logic [2:0]  STEP_RESET        = 3'd4;
  localparam logic [2:0]  STEP_MAX          = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        top_hit;
  logic        partition_hit;
  logic [7:0]  partition_select;
  logic        partition_ack;
  logic [31:0] partition_rdata;
  logic [31:0] answer_any;
  logic [31:0] answer_rdata;
  logic [31:0] top_rdata;
  logic        done;
  logic        hold;

  // ==========================================================================
  // Request from the management side
  // ==========================================================================

  // The synchronizer has no reset, so the request stays visible through a
  // core reset and a held acknowledge can be withdrawn.
  mcw_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  // Address and data are stable while the request is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_synced && !acknowledge) begin
      command_we    <= request_we;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign top_hit       = command_addr[15:3] == 13'd0 && command_addr[2:0] <= ADDR_STATUS;
  assign partition_hit = command_addr[15:12] == 4'd1 && !command_addr[11];

  always_comb begin
    partition_select = '0;
    partition_select[command_addr[10:8]] = 1'b1;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_synced && !acknowledge) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (partition_hit) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (partition_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done         = (state == ISSUE && !partition_hit) || (state == WAIT && partition_ack);
  assign answer_rdata = state == WAIT ? partition_rdata : top_rdata;
  assign hold         = acknowledge && request_synced;

  // Acknowledge and read data
  // A raised acknowledge and its data are kept through a core reset until the
  // request falls. Clearing them would let the management side miss the
  // acknowledge and repeat an access that was already performed.
  // A partition answer that is still on its way when the reset arrives also
  // raises it, since that access has been performed.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= hold || partition_ack;
      if (partition_ack) begin
        read_data <= partition_rdata;
      end else if (!hold) begin
        read_data <= '0;
      end
    end else if (done) begin
      acknowledge <= 1'b1;
      read_data   <= answer_rdata;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      step_exponent <= STEP_RESET;
    end else if (state == ISSUE && top_hit && command_we && command_addr[2:0] == ADDR_EPOCH_STEP) begin
      step_exponent <= command_wdata[2:0] > STEP_MAX ? STEP_MAX : command_wdata[2:0];
    end
  end

  always_comb begin
    top_rdata = '0;
    if (top_hit) begin
      case (command_addr[2:0])
        ADDR_ID:         top_rdata = BLOCK_ID;
        ADDR_EPOCH_STEP: top_rdata[2:0] = step_exponent;
        ADDR_EPOCH:      top_rdata[15:0] = epoch;
        ADDR_GWM:        top_rdata[15:0] = gwm;
        ADDR_STATUS:     top_rdata[0] = epoch_held;
        default:         top_rdata = '0;
      endcase
    end
  end

  // ==========================================================================
  // Register bus to the partitions
  // ==========================================================================

  assign rbus_we    = command_we;
  assign rbus_addr  = command_addr[7:0];
  assign rbus_wdata = command_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rbus_req <= '0;
    end else if (state == ISSUE && partition_hit) begin
      rbus_req <= partition_select;
    end else begin
      rbus_req <= '0;
    end
  end

  // Answer register at the spine end
  always_ff @(posedge core_clk) begin
    partition_ack <= |rbus_ack;
  end

  // One partition answers at a time
  always_comb begin
    answer_any = '0;
    for (int p = 0; p < 8; p++) begin
      answer_any |= {32{rbus_ack[p]}} & rbus_rdata[p];
    end
  end

  always_ff @(posedge core_clk) begin
    partition_rdata <= answer_any;
  end

endmodule
