// ============================================================================
// xprop_tb.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ps/1ps

module xprop_tb;

  localparam int CLK_HALF     = 463;
  localparam int PCLK_HALF    = 5000;
  localparam int RESET_PCLKS  = 8;
  localparam int CHECK_CYCLES = 800;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         pipe_valid  [4];
  logic         pipe_last   [4];
  logic [511:0] pipe_data   [4];
  logic [5:0]   pipe_offset [4];
  logic [3:0]   pipe_hops   [4];
  logic [15:0]  pipe_bitmap [4];
  logic [8:0]   pipe_dest   [4];
  logic [2:0]   pipe_path   [4];
  logic [31:0]  pipe_time   [4];
  logic [31:0]  timestamp = '0;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         report_valid [4];
  logic [8:0]   report_dest  [4];
  logic [2:0]   report_path  [4];
  logic [7:0]   report_score [4];
  logic [20:0]  scan_out;

  always #CLK_HALF clk = ~clk;
  always #PCLK_HALF pclk = ~pclk;

  initial begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      pipe_valid[pipe]  = 1'b0;
      pipe_last[pipe]   = 1'b0;
      pipe_data[pipe]   = '0;
      pipe_offset[pipe] = '0;
      pipe_hops[pipe]   = '0;
      pipe_bitmap[pipe] = '0;
      pipe_dest[pipe]   = '0;
      pipe_path[pipe]   = '0;
      pipe_time[pipe]   = '0;
    end
  end

  dargaville dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pipe0_valid   (pipe_valid[0]),
    .pipe0_last    (pipe_last[0]),
    .pipe0_data    (pipe_data[0]),
    .pipe0_offset  (pipe_offset[0]),
    .pipe0_hops    (pipe_hops[0]),
    .pipe0_bitmap  (pipe_bitmap[0]),
    .pipe0_dest    (pipe_dest[0]),
    .pipe0_path    (pipe_path[0]),
    .pipe0_time    (pipe_time[0]),
    .pipe1_valid   (pipe_valid[1]),
    .pipe1_last    (pipe_last[1]),
    .pipe1_data    (pipe_data[1]),
    .pipe1_offset  (pipe_offset[1]),
    .pipe1_hops    (pipe_hops[1]),
    .pipe1_bitmap  (pipe_bitmap[1]),
    .pipe1_dest    (pipe_dest[1]),
    .pipe1_path    (pipe_path[1]),
    .pipe1_time    (pipe_time[1]),
    .pipe2_valid   (pipe_valid[2]),
    .pipe2_last    (pipe_last[2]),
    .pipe2_data    (pipe_data[2]),
    .pipe2_offset  (pipe_offset[2]),
    .pipe2_hops    (pipe_hops[2]),
    .pipe2_bitmap  (pipe_bitmap[2]),
    .pipe2_dest    (pipe_dest[2]),
    .pipe2_path    (pipe_path[2]),
    .pipe2_time    (pipe_time[2]),
    .pipe3_valid   (pipe_valid[3]),
    .pipe3_last    (pipe_last[3]),
    .pipe3_data    (pipe_data[3]),
    .pipe3_offset  (pipe_offset[3]),
    .pipe3_hops    (pipe_hops[3]),
    .pipe3_bitmap  (pipe_bitmap[3]),
    .pipe3_dest    (pipe_dest[3]),
    .pipe3_path    (pipe_path[3]),
    .pipe3_time    (pipe_time[3]),
    .timestamp     (timestamp),
    .report0_valid (report_valid[0]),
    .report0_dest  (report_dest[0]),
    .report0_path  (report_path[0]),
    .report0_score (report_score[0]),
    .report1_valid (report_valid[1]),
    .report1_dest  (report_dest[1]),
    .report1_path  (report_path[1]),
    .report1_score (report_score[1]),
    .report2_valid (report_valid[2]),
    .report2_dest  (report_dest[2]),
    .report2_path  (report_path[2]),
    .report2_score (report_score[2]),
    .report3_valid (report_valid[3]),
    .report3_dest  (report_dest[3]),
    .report3_path  (report_path[3]),
    .report3_score (report_score[3]),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs of the top and of each partition
  // --------------------------------------------------------------------------

  logic [3:0] record_out_valid;
  logic [3:0] record_in_ready;
  logic [3:0] score_valid;
  logic [3:0] busy;

  assign record_out_valid = {dut.u_pipe3.record_out_valid, dut.u_pipe2.record_out_valid,
                             dut.u_pipe1.record_out_valid, dut.u_pipe0.record_out_valid};
  assign record_in_ready  = {dut.u_pipe3.record_in_ready, dut.u_pipe2.record_in_ready,
                             dut.u_pipe1.record_in_ready, dut.u_pipe0.record_in_ready};
  assign score_valid      = {dut.u_pipe3.score_valid, dut.u_pipe2.score_valid,
                             dut.u_pipe1.score_valid, dut.u_pipe0.score_valid};
  assign busy             = {dut.u_pipe3.busy, dut.u_pipe2.busy, dut.u_pipe1.busy, dut.u_pipe0.busy};

  logic checking = 1'b0;
  int   core_checks = 0;
  int   apb_checks = 0;
  int   unknowns = 0;
  int   reports = 0;
  int   scores = 0;
  int   records = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("XPROP UNKNOWN %s at %0t ps", name, $time);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      core_checks++;
      for (int index = 0; index < 4; index++) begin
        note_unknown($sformatf("report%0d_valid", index), report_valid[index]);
        note_unknown($sformatf("u_pipe%0d.record_out_valid", index), record_out_valid[index]);
        note_unknown($sformatf("u_pipe%0d.record_in_ready", index), record_in_ready[index]);
        note_unknown($sformatf("u_pipe%0d.score_valid", index), score_valid[index]);
        note_unknown($sformatf("u_pipe%0d.busy", index), busy[index]);
        reports += (report_valid[index] === 1'b1);
        scores  += (score_valid[index] === 1'b1);
        records += (record_out_valid[index] === 1'b1);
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      apb_checks++;
      note_unknown("pready", pready);
      note_unknown("pslverr", pslverr);
    end
  end

  // --------------------------------------------------------------------------
  // Traffic: one-beat stacks of one hop carrying utilization
  // --------------------------------------------------------------------------

  int unsigned ticks = 0;

  always @(posedge clk) begin
    ticks <= ticks + 1;
    timestamp <= 32'(ticks) * 32'd926;
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (checking && ($urandom_range(3) == 0)) begin
        pipe_valid[pipe]  <= 1'b1;
        pipe_last[pipe]   <= 1'b1;
        pipe_data[pipe]   <= {$urandom, $urandom, {14{32'h0}}};
        pipe_offset[pipe] <= 6'($urandom_range(15) * 4);
        pipe_hops[pipe]   <= 4'd1;
        pipe_bitmap[pipe] <= 16'h0100;
        pipe_dest[pipe]   <= 9'($urandom);
        pipe_path[pipe]   <= 3'($urandom);
        pipe_time[pipe]   <= 32'(ticks) * 32'd926;
      end else begin
        pipe_valid[pipe]  <= 1'b0;
        pipe_last[pipe]   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB accesses
  // --------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 100);
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // The start must be unknown, or the check proves nothing
  initial begin
    #1;
    $display("XPROP START unknown %0d",
             int'($isunknown(report_valid[0])) + int'($isunknown(pready)) +
             int'($isunknown(record_in_ready[0])) + int'($isunknown(busy[0])) +
             int'($isunknown(score_valid[0])) + int'($isunknown(record_out_valid[0])));
  end

  initial begin
    #(RESET_PCLKS * 2 * PCLK_HALF);
    rst_n   <= 1'b1;
    presetn <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    apb_access(1'b0, 12'h300, '0);
    apb_access(1'b1, 12'h000, 32'h1);
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b0, 12'h104, '0);
    apb_access(1'b0, 12'h200, '0);
  end

  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    #1;
    $display("XPROP DONE core_cycles %0d apb_cycles %0d unknown %0d records %0d scores %0d reports %0d",
             core_checks, apb_checks, unknowns, records, scores, reports);
    $finish;
  end

endmodule
