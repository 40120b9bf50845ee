// Single-port SRAM wrapper around the kit's 1P macros.
module txp_sram_sp #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  parameter bit INVERTED_LAUNCH = 1'b0,   // relaunch the macro inputs on the falling edge
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 select,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [WIDTH-1:0]     write_data,
  output logic [WIDTH-1:0]     read_data
);

  logic                 macro_select;
  logic                 macro_write;
  logic [ADDR_BITS-1:0] macro_address;
  logic [WIDTH-1:0]     macro_data;

  // INPUT LAUNCH
  // With INVERTED_LAUNCH the inputs are held by registers on the inverted
  // clock, which moves the macro's input hold window half a cycle away from
  // the rising edge that launches them. The cycle timing is unchanged.
  if (INVERTED_LAUNCH) begin : g_inverted
    always_ff @(negedge clk) begin
      macro_select  <= select;
      macro_write   <= write;
      macro_address <= address;
      macro_data    <= write_data;
    end
  end else begin : g_direct
    assign macro_select  = select;
    assign macro_write   = write;
    assign macro_address = address;
    assign macro_data    = write_data;
  end

  // MACRO
  if (WORDS == 256 && WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_select),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 256 && WIDTH == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_select),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 64 && WIDTH == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_select),
      .A_WEN       (macro_write),
      .A_REN       (~macro_write),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end

endmodule
