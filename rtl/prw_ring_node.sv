// Register ring node that serves requests addressed to this tile.
module prw_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    REQUEST,
    SEND_HEADER,
    SEND_DATA
  } node_state_t;

  node_state_t state;
  logic        ack_seen;
  logic        expect_data;          // last flit was a header
  logic        data_here;            // and it was a request to this node
  logic        header_flit;
  logic        request_here;
  logic        data_flit_here;
  logic        pass;
  logic [15:0] response_data;
  logic        response_error;
  logic [15:0] response_header;

  // ACKNOWLEDGE SYNCHRONIZER
  prw_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  // FLIT DECODE
  assign header_flit = ring_in_valid && !expect_data;
  assign request_here = header_flit && !ring_in_data[15] && ring_in_data[13:10] == ring_id;
  assign data_flit_here = ring_in_valid && expect_data && data_here;
  assign pass = ring_in_valid && !request_here && !data_flit_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      data_here <= 1'b0;
    end else begin
      expect_data <= header_flit;
      data_here <= request_here;
    end
  end

  // TRANSACTION
  // A new request is raised only once the previous acknowledge has fallen, which also covers
  // an acknowledge left high by the core when the ring side alone was reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_here) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (data_flit_here) begin
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (!reg_req && !ack_seen) begin
            reg_req <= 1'b1;
          end
          if (reg_req && ack_seen) begin
            reg_req <= 1'b0;
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (state == IDLE && request_here) begin
      reg_write <= ring_in_data[14];
      reg_addr <= ring_in_data[7:0];
    end
    if (state == TAKE_DATA) begin
      reg_wdata <= ring_in_data;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (state == REQUEST && reg_req && ack_seen) begin
      response_data <= reg_write ? reg_wdata : reg_rdata;
      response_error <= reg_error;
    end
  end

  assign response_header = {1'b1, reg_write, ring_id, response_error, 1'b0, reg_addr};

  // RING OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || state == SEND_HEADER || state == SEND_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND_HEADER) begin
      ring_out_data <= response_header;
    end else if (state == SEND_DATA) begin
      ring_out_data <= response_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
