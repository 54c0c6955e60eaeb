// Wrapper of the 64x256 SRAM macro with registered macro inputs.
module prw_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_done,
  output logic [255:0] rd_data
);

  logic         read_q;
  logic [5:0]   read_address_q;
  logic         write_q;
  logic [5:0]   write_address_q;
  logic [255:0] write_data;

  // REQUEST REGISTERS
  // The read enable is decided late in the cycle, at the planner. It goes straight into a register,
  // and the macro enables and address are formed after the registers, so that the register can stand
  // between the planner and the macro. A read wins over a write in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= rd_en;
      write_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= rd_addr;
    write_address_q <= wr_addr;
  end

  assign wr_done = write_q & ~read_q;

  // WRITE DATA
  // The data register loads every cycle. The macro writes only with we_in, which is registered with
  // the data, so only the data of a request cycle is ever written. A clock gate would take the write
  // request as its enable, which comes from the return pins late in the cycle, and be clocked ahead
  // of the registers.
  always_ff @(posedge clk) begin
    write_data <= wr_data;
  end

  // MACRO
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (read_q | write_q),
    .we_in   (wr_done),
    .addr_in (read_q ? read_address_q : write_address_q),
    .wd_in   (write_data),
    .rd_out  (rd_data)
  );

endmodule
