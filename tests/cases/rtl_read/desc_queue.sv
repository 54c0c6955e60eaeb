// Descriptor queue whose read pointer also addresses a register array.
module desc_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic       push_end,
  input  logic [2:0] push_index,
  input  logic       pop,
  output logic       pop_end,
  output logic [3:0] head_read
);

  logic [2:0] last_index [8];
  logic [3:0] head_write;
  logic [2:0] word_index;

  assign pop_end = head_read != head_write && word_index == last_index[head_read[2:0]];

  always_ff @(posedge clk) begin
    if (push && push_end) begin
      last_index[head_write[2:0]] <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write <= 4'd0;
      head_read <= 4'd0;
      word_index <= 3'd0;
    end else begin
      if (push && push_end) begin
        head_write <= head_write + 4'd1;
      end
      if (pop && pop_end) begin
        head_read <= head_read + 4'd1;
        word_index <= 3'd0;
      end else if (pop) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

endmodule
