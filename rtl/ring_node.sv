// Register ring node on ring_clk with access handshakes to the core and rx domains.
module ring_node
  import rxde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // RING PORTS
  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [RING_W-1:0] ring_out_data,

  // REGISTER ACCESS, HELD WHILE A REQUEST IS HIGH
  output logic [REG_AW-1:0] reg_addr,
  output logic              reg_write,
  output logic [REG_DW-1:0] reg_wdata,

  // CORE HANDSHAKE
  output logic              core_req,
  input  logic              core_ack,
  input  logic [REG_DW-1:0] core_rdata,

  // RX HANDSHAKE
  output logic              rx_req,
  input  logic              rx_ack,
  input  logic [REG_DW-1:0] rx_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  logic core_ack_seen;
  logic rx_ack_seen;

  // DOMAIN SYNCHRONIZERS
  sync_bit u_core_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  sync_bit u_rx_ack_sync (
    .clk (clk),
    .d   (rx_ack),
    .q   (rx_ack_seen)
  );

  // INPUT WORD DECODE
  logic              in_valid_q;
  logic [RING_W-1:0] in_word_q;
  logic              in_ready_q;
  logic              is_response;
  logic [RING_HOP_W-1:0] hop;
  logic              is_local;
  logic              to_rx;
  logic              target_ack;

  assign is_response = in_word_q[RING_RESPONSE_BIT];
  assign hop = in_word_q[RING_HOP_LSB +: RING_HOP_W];
  assign is_local = !is_response && (hop == '0);
  assign to_rx = in_word_q[RING_ADDR_LSB + REG_AW - 1];
  assign target_ack = to_rx ? rx_ack_seen : core_ack_seen;

  assign reg_addr = in_word_q[RING_ADDR_LSB +: REG_AW];
  assign reg_write = in_word_q[RING_WRITE_BIT];
  assign reg_wdata = in_word_q[REG_DW-1:0];

  // LOCAL ACCESS
  access_state_t     state_q;
  logic              core_request_q;
  logic              rx_request_q;
  logic [REG_DW-1:0] response_data_q;
  logic              out_free;
  logic              forward;
  logic              respond;

  assign out_free = !ring_out_valid || ring_out_ready;
  assign forward = in_valid_q && !is_local && out_free;
  assign respond = (state_q == ACCESS_DONE) && out_free;

  // An access to a domain in reset waits for its acknowledge with the word in the input
  // buffer, which keeps ring_in_ready low. Each domain's request has its own flop, so
  // that its synchronizer is fed by a flop and by no gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ACCESS_IDLE;
      core_request_q <= 1'b0;
      rx_request_q <= 1'b0;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          if (in_valid_q && is_local && !target_ack) begin
            core_request_q <= !to_rx;
            rx_request_q <= to_rx;
            state_q <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (target_ack) begin
            core_request_q <= 1'b0;
            rx_request_q <= 1'b0;
            state_q <= ACCESS_DONE;
          end
        end
        ACCESS_DONE: begin
          if (out_free) begin
            state_q <= ACCESS_IDLE;
          end
        end
        default: begin
          state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ACCESS_WAIT && target_ack) begin
      response_data_q <= to_rx ? rx_rdata : core_rdata;
    end
  end

  assign core_req = core_request_q;
  assign rx_req = rx_request_q;

  // INPUT BUFFER
  logic in_valid_next;

  assign in_valid_next = (ring_in_valid && ring_in_ready)
                      || (in_valid_q && !forward && !respond);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      in_ready_q <= !in_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && ring_in_ready) begin
      in_word_q <= ring_in_data;
    end
  end

  assign ring_in_ready = in_ready_q && rst_n;

  // OUTPUT REGISTER
  logic              out_valid_q;
  logic [RING_W-1:0] out_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (forward || respond) begin
      out_valid_q <= 1'b1;
    end else if (ring_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      out_word_q <= {1'b1, reg_write, RING_HOP_W'(0), reg_addr, response_data_q};
    end else if (forward && is_response) begin
      out_word_q <= in_word_q;
    end else if (forward) begin
      out_word_q <= {in_word_q[RING_W-1:RING_HOP_LSB + RING_HOP_W], hop - 1'b1,
                     in_word_q[RING_HOP_LSB-1:0]};
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_word_q;

endmodule
