// BIST port stage that holds a march until the synchronized core reset allows it.
module pnce_bist_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,        // the port, not the synchronized reset
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wdata,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [5:0]  active,            // per macro, level with access
  output logic [2:0]  access_sel,
  output logic [7:0]  access_addr,
  output logic [47:0] access_wdata,
  output logic        access_men,
  output logic        access_wen,
  output logic        access_ren
);

  // These registers keep no reset, so that a march can run while core_rst_n holds the
  // rest of the core domain. An access waits two cycles behind the port stage, as long as
  // core_rst_n takes through its synchronizer, and is carried out only if the synchronized
  // reset was asserted on both cycles. An access sampled while core_rst_n is high is then
  // ignored at either end of a reset.
  typedef struct packed {
    logic [7:0]  addr;
    logic [47:0] wdata;
    logic        men;
    logic        wen;
    logic        ren;
  } bist_word_t;

  logic       sampled_en;                // port stage
  logic [2:0] sampled_sel;
  bist_word_t sampled;
  logic       waiting_en;
  logic [2:0] waiting_sel;
  bist_word_t waiting;
  logic       access_en;                 // level with the synchronized reset
  bist_word_t access;
  logic       core_released;             // core_rst_n high, synchronized
  logic       released_before;

  // PORT STAGE
  always_ff @(posedge clk) begin
    sampled_en <= bist_en;
    sampled_sel <= bist_sel;
    sampled.addr <= bist_addr;
    sampled.wdata <= bist_wdata;
    sampled.men <= bist_men;
    sampled.wen <= bist_wen;
    sampled.ren <= bist_ren;
    waiting_en <= sampled_en;
    waiting_sel <= sampled_sel;
    access_en <= waiting_en;
    access_sel <= waiting_sel;
    released_before <= core_released;
  end

  // ACCESS WORD
  // The word behind the port stage moves only with an access, and is read only while
  // access_en is high, which it reaches together with its word. The port stage itself
  // stays on the free clock, because its only exact enable would be the bist_en pin.
  logic waiting_clk;
  logic access_clk;

  pnce_clock_gate u_waiting_gate (
    .clk    (clk),
    .enable (sampled_en),
    .scan_en(scan_en),
    .gclk   (waiting_clk)
  );

  pnce_clock_gate u_access_gate (
    .clk    (clk),
    .enable (waiting_en),
    .scan_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting <= sampled;
  end

  always_ff @(posedge access_clk) begin
    access <= waiting;
  end

  // RESET SYNCHRONIZER
  // core_rst_n reaches the selects through a synchronizer of their own, which has no reset
  // so that it runs while the core is held. It can release a cycle after the core's own,
  // which the sequencer covers by delaying the initialization pass.
  /* verilator lint_off SYNCASYNCNET */
  pnce_sync u_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_released)
  );
  /* verilator lint_on SYNCASYNCNET */

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      active[m] = access_en && !core_released && !released_before && (access_sel == 3'(m));
    end
  end

  assign access_addr = access.addr;
  assign access_wdata = access.wdata;
  assign access_men = access.men;
  assign access_wen = access.wen;
  assign access_ren = access.ren;

endmodule
