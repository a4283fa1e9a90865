// Read-modify-write of one bank entry per symbol. The symbol in the intake registers reads its
// entry on the next edge and the read data is registered on the edge after. The new sum is
// formed from that register in the following cycle and written on the next edge, and a symbol
// that follows on the same point of the same bank registers that sum in place of the stale
// read data.
module stat_accumulate (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_add,
  input  logic         in_bank,
  input  logic [7:0]   in_point,
  input  logic [15:0]  in_y_pow,

  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata,

  output logic [1:0]   read,
  output logic [7:0]   read_addr,
  output logic [1:0]   write,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  // Read request
  assign read[0] = in_add & ~in_bank;
  assign read[1] = in_add & in_bank;
  assign read_addr = in_point;

  // Pipeline valids
  logic read_valid;
  logic read_forward;
  logic data_valid;
  logic sum_valid;

  logic         data_bank;
  logic [7:0]   data_point;
  logic [15:0]  data_y_pow;
  logic [63:0]  data_entry;
  logic [63:0]  sum_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= in_add;
      read_forward <= in_add & data_valid & (in_point == data_point) & (in_bank == data_bank);
      data_valid <= read_valid;
      sum_valid <= data_valid;
    end
  end

  // Read data registered
  // The symbol is taken from the intake registers, which the next symbol replaces on this
  // same edge at the earliest, because symbols are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_bank <= in_bank;
      data_point <= in_point;
      data_y_pow <= in_y_pow;
      if (read_forward) begin
        data_entry <= sum_entry;
      end else if (in_bank) begin
        data_entry <= bank1_rdata[63:0];
      end else begin
        data_entry <= bank0_rdata[63:0];
      end
    end
  end

  // New sum
  assign sum_entry[63:32] = data_entry[63:32] + {16'd0, data_y_pow};
  assign sum_entry[31:0] = data_entry[31:0] + 32'd1;

  // Write request
  assign write[0] = sum_valid & ~data_bank;
  assign write[1] = sum_valid & data_bank;
  assign write_addr = data_point;
  // Bits 127:64 are written as zero, since no unit reads them
  assign write_data = {64'd0, sum_entry};

endmodule
