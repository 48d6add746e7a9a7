// Scan shift through all nine chains of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter CHAINS = 9;
  parameter EXTRA = 96;
  parameter MARKER = 40;

  reg        clk = 1'b0;
  reg        apb_clk = 1'b0;
  reg [8:0]  scan_in = 9'd0;
  wire [8:0] scan_out;

  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Functional inputs are held idle and both resets inactive. In test mode
  // the reset pins reach the flops directly.
  shimoni dut (
    .clk(clk), .rst_n(1'b1),
    .s_axis_tdata(32'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .apb_clk(apb_clk), .apb_rst_n(1'b1),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(8'd0), .apb_pwdata(32'd0), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // both clocks at 40 ns in the shift mode, rising together
  always #20 clk = ~clk;
  always #20 apb_clk = ~apb_clk;

  // Each line of the chain file is {inverted, length[15:0]} for one chain.
  reg [31:0] chain_info [0:CHAINS-1];
  reg [8*256-1:0] chain_file;
  integer length [0:CHAINS-1];
  reg     inverted [0:CHAINS-1];
  integer longest;

  // Chain i gets 0011 repeated, moved on by i bits, with a single 1 in a run
  // of zeros at MARKER + i. A chain one flop longer or shorter, or two
  // chains swapped, then fails.
  function pattern(input integer chain, input integer position);
    begin
      if (position >= MARKER - 8 && position < MARKER + 16)
        pattern = position == MARKER + chain;
      else
        pattern = ((position + chain) >> 1) & 1;
    end
  endfunction

  integer chain, edges, checked, mismatches;
  integer chain_checked [0:CHAINS-1];
  integer chain_mismatches [0:CHAINS-1];
  reg     expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: no +chains file given");
      $finish;
    end
    $readmemh(chain_file, chain_info);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_info[chain][15:0];
      inverted[chain] = chain_info[chain][16];
      if (^chain_info[chain] === 1'bx || length[chain] == 0) begin
        $display("scan_shift: chain file has no usable line for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      chain_checked[chain] = 0;
      chain_mismatches[chain] = 0;
    end

    checked = 0;
    mismatches = 0;
    for (edges = 0; edges <= longest + EXTRA; edges = edges + 1) begin
      // After this many rising edges, scan_out[i] holds the bit that went
      // in length[i] edges earlier.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (edges >= length[chain]) begin
          expected = pattern(chain, edges - length[chain]) ^ inverted[chain];
          chain_checked[chain] = chain_checked[chain] + 1;
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            chain_mismatches[chain] = chain_mismatches[chain] + 1;
            mismatches = mismatches + 1;
            if (chain_mismatches[chain] <= 5)
              $display("scan_shift: chain %0d after %0d edges gave %b, expected %b",
                       chain, edges, scan_out[chain], expected);
          end
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, edges);
      @(posedge clk);
      @(negedge clk);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan_shift: chain %0d length %0d checked %0d mismatches %0d",
               chain, length[chain], chain_checked[chain], chain_mismatches[chain]);
    $display("scan_shift: chains %0d checked %0d mismatches %0d", CHAINS, checked, mismatches);
    $finish;
  end

endmodule
