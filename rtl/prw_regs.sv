// Core registers and the core side of the register ring crossing.
module prw_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        reg_error,
  input  logic        ev_command,
  input  logic        ev_commit,
  input  logic        ev_dropped,
  input  logic [3:0]  ev_error,
  input  logic        ev_past_head,
  input  logic [3:0]  ev_past_head_count,
  input  logic        ev_word_out,
  input  logic        ev_head_out,
  input  logic [2:0]  intake_depth
);

  localparam logic [15:0] ID_VALUE = 16'h5052;

  logic        request_seen;
  logic        access;
  logic [9:1]  write_hit;
  logic [15:0] read_value;
  logic        read_error;

  // EVENT REGISTERS
  logic        command_event;
  logic        commit_event;
  logic        dropped_event;
  logic [4:0]  error_event;
  logic [3:0]  past_head_event;
  logic        word_event;
  logic        head_event;
  logic [2:0]  depth;

  // REGISTERS
  logic [15:0] scratch;
  logic [4:0]  status;
  logic [15:0] commits;
  logic [15:0] commands;
  logic [15:0] dropped;
  logic [15:0] past_head_count;
  logic [15:0] words_out;
  logic [15:0] heads_out;
  logic [2:0]  intake_peak;

  // REQUEST SYNCHRONIZER
  prw_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // HANDSHAKE
  // The access is made once per rising request. The request fields have been stable for
  // the two synchronizer cycles, so they are used directly.
  assign access = request_seen && !reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!request_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // READ
  always_comb begin
    read_value = 16'd0;
    read_error = 1'b0;
    case (reg_addr)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = scratch;
      8'h02: read_value = {11'd0, status};
      8'h03: read_value = commits;
      8'h04: read_value = commands;
      8'h05: read_value = dropped;
      8'h06: read_value = past_head_count;
      8'h07: read_value = words_out;
      8'h08: read_value = heads_out;
      8'h09: read_value = {13'd0, intake_peak};
      default: read_error = 1'b1;
    endcase
  end

  // Read data has no reset and changes only at an access, so it stays put while a core
  // reset drops the acknowledge under a ring node that is still sampling it.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
      reg_error <= read_error;
    end
  end

  // WRITE
  for (genvar a = 1; a < 10; a++) begin : g_write_hit
    assign write_hit[a] = access && reg_write && reg_addr == 8'(a);
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_event <= 1'b0;
      commit_event <= 1'b0;
      dropped_event <= 1'b0;
      error_event <= 5'd0;
      past_head_event <= 4'd0;
      word_event <= 1'b0;
      head_event <= 1'b0;
      depth <= 3'd0;
    end else begin
      command_event <= ev_command;
      commit_event <= ev_commit;
      dropped_event <= ev_dropped;
      error_event <= {ev_past_head, ev_error};
      past_head_event <= ev_past_head_count;
      word_event <= ev_word_out;
      head_event <= ev_head_out;
      depth <= intake_depth;
    end
  end

  // REGISTER UPDATE
  // A clearing write wins over an event in the same cycle, and a new error wins over a
  // write of 1 to its status bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 16'd0;
      status <= 5'd0;
      commits <= 16'd0;
      commands <= 16'd0;
      dropped <= 16'd0;
      past_head_count <= 16'd0;
      words_out <= 16'd0;
      heads_out <= 16'd0;
      intake_peak <= 3'd0;
    end else begin
      if (write_hit[1]) begin
        scratch <= reg_wdata;
      end

      status <= (status & ~(write_hit[2] ? reg_wdata[4:0] : 5'd0)) | error_event;

      if (write_hit[3]) begin
        commits <= 16'd0;
      end else if (commit_event) begin
        commits <= commits + 16'd1;
      end

      if (write_hit[4]) begin
        commands <= 16'd0;
      end else if (command_event) begin
        commands <= commands + 16'd1;
      end

      if (write_hit[5]) begin
        dropped <= 16'd0;
      end else if (dropped_event) begin
        dropped <= dropped + 16'd1;
      end

      if (write_hit[6]) begin
        past_head_count <= 16'd0;
      end else begin
        past_head_count <= past_head_count + {12'd0, past_head_event};
      end

      if (write_hit[7]) begin
        words_out <= 16'd0;
      end else if (word_event) begin
        words_out <= words_out + 16'd1;
      end

      if (write_hit[8]) begin
        heads_out <= 16'd0;
      end else if (head_event) begin
        heads_out <= heads_out + 16'd1;
      end

      if (write_hit[9]) begin
        intake_peak <= 3'd0;
      end else if (depth > intake_peak) begin
        intake_peak <= depth;
      end
    end
  end

endmodule
