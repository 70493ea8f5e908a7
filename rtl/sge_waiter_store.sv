// ============================================================================
// sge_waiter_store.sv : 256-word waiter store in two banks
// ============================================================================
module sge_waiter_store (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        bank_select;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  // Banks by index bit 7
  sge_sram_sp_128x64 u_bank0 (
    .clk          (clk),
    .enable       (enable && !addr[7]),
    .write_enable (write_enable),
    .addr         (addr[6:0]),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  sge_sram_sp_128x64 u_bank1 (
    .clk          (clk),
    .enable       (enable && addr[7]),
    .write_enable (write_enable),
    .addr         (addr[6:0]),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  // Bank of the last access
  always_ff @(posedge clk) begin
    if (enable) begin
      bank_select <= addr[7];
    end
  end

  // Bank select. Keep other logic off this path, because rd_out to the
  // link register of the slice is the critical waiter path.
  assign read_data = bank_select ? bank1_data : bank0_data;

endmodule
