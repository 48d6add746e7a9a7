// Four-state stand-in for the sky130 SRAM macro in gate-level simulation.
// The kit's own model does not elaborate in Icarus.
`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input             clk0,
    input             csb0,
    input             web0,
    input      [3:0]  wmask0,
    input      [8:0]  addr0,
    input      [31:0] din0,
    output reg [31:0] dout0,
    input             clk1,
    input             csb1,
    input      [8:0]  addr1,
    output reg [31:0] dout1
);

  localparam WORDS = 512;
  localparam ACCESS = 3;

  reg [31:0] mem [0:WORDS-1];
  reg        csb0_reg, web0_reg, csb1_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg, addr1_reg;
  reg [31:0] din0_reg;
  integer    word, lane;

  // The array and both read ports power up unknown.
  initial begin
    for (word = 0; word < WORDS; word = word + 1)
      mem[word] = 32'bx;
    dout0 = 32'bx;
    dout1 = 32'bx;
  end

  // inputs registered on the rising edge
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    dout0 <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    dout1 <= #1 32'bx;
  end

  // Port 0 write. An unknown select, write enable, mask bit or address
  // leaves unknown data wherever the write could have landed.
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane] !== 1'b0) begin
          if (^addr0_reg === 1'bx) begin
            for (word = 0; word < WORDS; word = word + 1)
              mem[word][lane*8 +: 8] = 8'bx;
          end else if (csb0_reg === 1'b0 && web0_reg === 1'b0 && wmask0_reg[lane] === 1'b1) begin
            mem[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
          end else begin
            mem[addr0_reg][lane*8 +: 8] = 8'bx;
          end
        end
      end
    end
  end

  // Reads complete after the falling edge and stay unknown on any unknown
  // control or address bit.
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #(ACCESS) (^addr0_reg === 1'bx) ? 32'bx : mem[addr0_reg];
  end

  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #(ACCESS) (^addr1_reg === 1'bx) ? 32'bx : mem[addr1_reg];
  end

endmodule
