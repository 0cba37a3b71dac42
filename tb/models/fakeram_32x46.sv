module fakeram_32x46 #(
  parameter int BITS = 46,
  parameter int WORD_DEPTH = 32,
  parameter int ADDR_WIDTH = 5
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // unlike the kit model, a write replaces the row; the read sees the row from before the write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < WORD_DEPTH; row++) begin
          mem[row] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
