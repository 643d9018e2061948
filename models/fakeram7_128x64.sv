// ----------------------------------------------------------------------------
// fakeram7_128x64.sv : behavioural model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
   output reg [63:0] rd_out,
   input      [6:0]  addr_in,
   input             we_in,
   input      [63:0] wd_in,
   input             clk,
   input             ce_in
);

  reg [63:0] mem [0:127];

  // An unknown write enable or address loses the whole array, as in the kit's
  // model of the larger macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 128; word++) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
