// AHB-Lite slave on the fabric clock, the fabric side of the register bridge.
// It takes one transfer at a time, holds HREADYOUT low and passes the access to
// the core by a four-phase request and acknowledge. Every AHB output is a flop,
// so no input reaches an output in the same cycle. A new request is raised only
// once the previous acknowledge has been seen low. A transfer that arrives after
// fab_rst_n has risen but before the slave is out of reset waits and then gets
// ERROR, so it is never lost behind an OKAY.
module lory_ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_released,

  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        bridge_req,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,

  output logic        fab_in_reset_flag,
  input  logic        core_in_reset_flag
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // Synchronizers from the core
  logic ack_synced;
  logic core_in_reset;

  lory_sync u_ack_sync (
    .clk (clk),
    .d   (bridge_ack),
    .q   (ack_synced)
  );

  lory_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset_flag),
    .q   (core_in_reset)
  );

  // In-reset flag for the core
  always_ff @(posedge clk) begin
    fab_in_reset_flag <= reset;
  end

  // Transfers presented in reset
  // These flops have no reset, because they must outlast it. An address phase
  // taken in reset is held with HREADYOUT low. It is kept to the end of the
  // reset if the synchronized pin, two edges later, shows fab_rst_n already
  // high when it was taken, and otherwise let go with OKAY. A hold cannot
  // outlast two cycles while the pin is low, which also settles the flops
  // after power-up.
  logic reset_phase;
  logic reset_phase_delayed;
  logic reset_held;
  logic reset_held_next;

  assign reset_phase = reset & ahb_sel & ahb_trans[1] & ahb_ready & ~reset_held;
  assign reset_held_next = reset & (reset_phase | (reset_held & (reset_phase_delayed | reset_released)));

  always_ff @(posedge clk) begin
    reset_phase_delayed <= reset_phase;
    reset_held <= reset_held_next;
  end

  // Address phase
  logic accept;
  logic malformed;
  logic launch;

  assign accept = ahb_sel & ahb_trans[1] & ahb_ready & ahb_readyout & ~reset;
  assign malformed = ahb_size != 3'd2;
  assign launch = (state == REQUEST) & ~core_in_reset & ~ack_synced & ~reset;

  // Transfer control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ahb_readyout <= ~reset_held_next;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          if (reset_held) begin
            state <= ERROR_FIRST;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
          end else if (accept && (malformed || core_in_reset)) begin
            state <= ERROR_FIRST;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
          end else if (accept) begin
            state <= REQUEST;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end

        REQUEST: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            ahb_resp <= 1'b1;
          end else if (launch) begin
            state <= WAIT_ACK;
            bridge_req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            ahb_resp <= 1'b1;
            bridge_req <= 1'b0;
          end else if (ack_synced && bridge_error) begin
            state <= ERROR_FIRST;
            ahb_resp <= 1'b1;
            bridge_req <= 1'b0;
          end else if (ack_synced) begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
            bridge_req <= 1'b0;
            if (!bridge_write) begin
              ahb_rdata <= bridge_rdata;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b1;
        end

        default: begin
          state <= IDLE;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          bridge_req <= 1'b0;
        end
      endcase
    end
  end

  // Request payload
  // These flops have no reset and do not load in reset, so a fabric reset
  // cannot change the payload under a request that the core may still be
  // capturing.
  always_ff @(posedge clk) begin
    if (accept) begin
      bridge_addr <= ahb_addr;
      bridge_write <= ahb_write;
    end
    if (launch) begin
      bridge_wdata <= ahb_wdata;
    end
  end

endmodule
