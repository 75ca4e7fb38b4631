// Single-port SRAM model with coupling faults

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Kit's behavioural core, connected as the kit's functional model connects it
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Pick this macro's fault by its instance name, which reads the same in the RTL and in a flattened netlist
  // In staging SRAM 0 a write that raises bit 17 of word 200 sets bit 17 of word 100, which only a descending M3 finds.
  // In read-ahead SRAM 2 a write that lowers bit 41 of word 180 clears bit 41 of word 60, which only a descending M4 finds.
  bit faulty = 1'b0;
  int aggressor = 0;
  int victim = 0;
  int fault_bit = 0;
  bit rising = 1'b0;

  function automatic bit path_has(input string path, input string name);
    for (int index = 0; index + name.len() <= path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_has(path, "u_staging_ram[0].u_ram.u_macro")) begin
      faulty = 1'b1;
      aggressor = 200;
      victim = 100;
      fault_bit = 17;
      rising = 1'b1;
    end else if (path_has(path, "u_readahead_ram[2].u_ram.u_macro")) begin
      faulty = 1'b1;
      aggressor = 180;
      victim = 60;
      fault_bit = 41;
      rising = 1'b0;
    end
  end

  // Copy the aggressor bit's transition onto the victim bit while the faults are armed
  always @(posedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX) begin
    if (faulty && fsync_sram_fault_pkg::coupling_faults_on
        && i_SRAM_1P_behavioral_bm_bist.MEN_MUX && i_SRAM_1P_behavioral_bm_bist.WEN_MUX
        && i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(aggressor) && i_SRAM_1P_behavioral_bm_bist.BM_MUX[fault_bit]
        && i_SRAM_1P_behavioral_bm_bist.DIN_MUX[fault_bit] == rising
        && i_SRAM_1P_behavioral_bm_bist.memory[aggressor][fault_bit] == !rising) begin
      i_SRAM_1P_behavioral_bm_bist.memory[victim][fault_bit] <= rising;
      $display("[%0.1f ns] coupling fault in %m: word %0d bit %0d %s, word %0d follows", $realtime, aggressor, fault_bit,
               rising ? "rose" : "fell", victim);
    end
  end

endmodule
