`timescale 1ns / 1ps

module dbf_reset_tb;

  parameter LANES = 4;

  localparam real Period = 7.52;
  localparam int CycleLimit = 400000;
  localparam int ReportLimit = 20;
  localparam int WaitLimit = 40000;

  // scenarios, each cut by a reset at every offset after a rising edge
  localparam int Read = 0;
  localparam int Held = 1;
  localparam int Write = 2;

  real offsets [0:3];

  initial begin
    offsets[0] = 0.4;
    offsets[1] = 2.9;
    offsets[2] = 5.1;
    offsets[3] = 7.2;
  end

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [7:0] scan_out;

  always #(Period / 2.0) clk = ~clk;

  dbf #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // steering macro control pins
  wire men0 = dut.steering.coef[0].memory.memory.A_MEN;
  wire wen0 = dut.steering.coef[0].memory.memory.A_WEN;
  wire ren0 = dut.steering.coef[0].memory.memory.A_REN;
  wire men1 = dut.steering.coef[1].memory.memory.A_MEN;
  wire wen1 = dut.steering.coef[1].memory.memory.A_WEN;
  wire ren1 = dut.steering.coef[1].memory.memory.A_REN;
  wire [5:0] pins = {men1, wen1, ren1, men0, wen0, ren0};
  wire held0 = dut.steering.coef[0].read_enable & dut.stall;

  // the flops behind those pins, whose reset arrivals differ in the layout
  wire [4:0] sources = {dut.stall, dut.steering.coef[1].write_enable, dut.steering.coef[1].read_enable,
                        dut.steering.coef[0].write_enable, dut.steering.coef[0].read_enable};

  int cycle = 0;
  int errors = 0;
  int trials = 0;
  bit checking = 1'b0;
  realtime last_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
    cycle++;
    if (cycle > CycleLimit) begin
      $display("FAIL reset pins: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // pins and flops may change only in the time step of a rising edge
  always @(pins) begin
    if (checking && $realtime != last_edge) begin
      errors++;
      if (errors <= ReportLimit)
        $display("trial %0d: steering pins MEN/WEN/REN of macros 1 and 0 became %b at %.3f ns, %.3f ns after the edge",
                 trials, pins, $realtime, $realtime - last_edge);
    end
  end

  always @(sources) begin
    if (checking && $realtime != last_edge) begin
      errors++;
      if (errors <= ReportLimit)
        $display("trial %0d: stall and enables of macros 1 and 0 became %b at %.3f ns, %.3f ns after the edge",
                 trials, sources, $realtime, $realtime - last_edge);
    end
  end

  // stream driver
  task automatic send(logic [47:0] data, logic [1:0] user, logic last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_steering(int matrix);
    send(48'(4 | (512 * matrix) << 4 | 512 << 16), 2'b01, 1'b0);
    for (int beat = 0; beat < 171; beat++)
      send({$urandom, $urandom}, 2'b01, beat == 170);
  endtask

  task automatic send_bin(bit first);
    for (int beat = 0; beat < 512; beat++)
      send({$urandom, $urandom}, beat == 0 && first ? 2'b10 : 2'b00, beat == 511);
  endtask

  // wait for the scenario's state after a rising edge, then drop rst_n
  task automatic cut(int scenario, real offset, int write_number);
    int writes = 0;
    int waited = 0;
    forever begin
      @(posedge clk);
      #0.01;
      waited++;
      if (waited > WaitLimit) begin
        $display("FAIL reset pins: trial %0d never reached scenario %0d", trials, scenario);
        $finish;
      end
      if (scenario == Read && men0 && ren0 && !wen0)
        break;
      if (scenario == Held && held0 && !men0)
        break;
      if (scenario == Write && (wen0 || wen1)) begin
        writes++;
        if (writes == write_number)
          break;
      end
    end
    #(offset - 0.01);
    rst_n = 1'b0;
  endtask

  task automatic trial(int scenario, real offset);
    trials++;
    rst_n = 1'b0;
    m_axis_tready = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checking = 1'b1;

    fork
      begin
        m_axis_tready = scenario != Held;
        send_steering(0);
        send_steering(2);
        send_bin(1'b1);
        send_bin(1'b0);
        forever @(negedge clk);
      end
      cut(scenario, offset, 1 + trials % 3);
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;

    // once the clocked reset has asserted, no macro is enabled
    repeat (3) @(posedge clk);
    #0.01;
    if (pins != 6'b0) begin
      errors++;
      $display("trial %0d: steering pins %b three edges into reset", trials, pins);
    end

    // the output registers' gate stays open in reset
    if (dut.output_stage.gate_main.enable !== 1'b1) begin
      errors++;
      $display("trial %0d: output register gate enable %b three edges into reset", trials,
               dut.output_stage.gate_main.enable);
    end
    @(negedge clk);
    checking = 1'b0;
  endtask

  initial begin
    repeat (6) @(negedge clk);
    for (int scenario = Read; scenario <= Write; scenario++)
      foreach (offsets[index])
        trial(scenario, offsets[index]);
    if (errors == 0)
      $display("PASS reset pins: %0d trials at %0d lanes", trials, LANES);
    else
      $display("FAIL reset pins: %0d errors in %0d trials at %0d lanes", errors, trials, LANES);
    $finish;
  end

endmodule
