`timescale 1ns/1ps

module achillea_lin_tb;

  logic lane_clk [4];
  logic [17:0] lane_code [4];
  logic lane_clk_valid [4];
  wire [63:0] ddc_sample;
  wire [3:0] ddc_overrange;
  logic ddc_cal_freeze;
  logic [31:0] pkt_in_data;
  logic pkt_in_valid;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;
  logic pkt_out_ready;
  logic core_clk;
  logic sysref;
  logic rst_n;
  logic scan_en;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  achillea_lin dut (
    .lane0_clk(lane_clk[0]),
    .lane1_clk(lane_clk[1]),
    .lane2_clk(lane_clk[2]),
    .lane3_clk(lane_clk[3]),
    .lane0_code(lane_code[0]),
    .lane1_code(lane_code[1]),
    .lane2_code(lane_code[2]),
    .lane3_code(lane_code[3]),
    .lane0_clk_valid(lane_clk_valid[0]),
    .lane1_clk_valid(lane_clk_valid[1]),
    .lane2_clk_valid(lane_clk_valid[2]),
    .lane3_clk_valid(lane_clk_valid[3]),
    .ddc_sample(ddc_sample),
    .ddc_overrange(ddc_overrange),
    .ddc_cal_freeze(ddc_cal_freeze),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .core_clk(core_clk),
    .sysref(sysref),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  achillea_lin_bench bench;
  longint pulse_end_ps [4];

  function automatic longint now_ps();
    real now;
    // Scaled in the same expression, $realtime loses its fraction.
    now = $realtime;
    now = now * 1000.0;
    return longint'(now);
  endfunction

  task automatic wait_until_ps(longint target);
    longint now;
    now = now_ps();
    if (target > now)
      #(real'(target - now) / 1000.0);
  endtask

  // The edge count moves before the edge, so that every process woken by
  // the edge already sees it.
  task automatic run_core_clock();
    longint t;
    t = bench.core_phase_ps;
    forever begin
      wait_until_ps(t);
      bench.core_edges = bench.core_edges + 1;
      bench.core_edge_ps = t;
      core_clk = 1'b1;
      wait_until_ps(t + bench.period_ps / 2);
      core_clk = 1'b0;
      t = t + bench.period_ps;
    end
  endtask

  task automatic run_lane(int k);
    longint frame, t;
    frame = 0;
    lane_code[k] = bench.code_for(k, 0);
    forever begin
      t = bench.lane_edge_ps(k, frame);
      wait_until_ps(t);
      if (bench.lane_running[k] && bench.lane_skips[k] > 0)
        bench.skip_edge(k);
      else if (bench.lane_running[k]) begin
        bench.capture(k, lane_code[k]);
        lane_clk[k] = 1'b1;
      end
      wait_until_ps(t + bench.period_ps * 3 / 10);
      lane_code[k] = bench.code_for(k, frame + 1);
      wait_until_ps(t + bench.period_ps / 2);
      lane_clk[k] = 1'b0;
      if (bench.lane_burst[k] > 0)
        burst(k, t, frame + 1);
      bench.drift_step(k);
      frame = frame + 1;
    end
  endtask

  // Extra edges in the low half of the lane period, all between the same two
  // core edges and 40 ps clear of them
  task automatic burst(int k, longint t, longint frame);
    longint first, last, core, spacing;
    int count;
    count = bench.lane_burst[k];
    bench.lane_burst[k] = 0;
    bench.burst_capture[k] = bench.lane_edges[k];
    first = t + bench.period_ps / 2 + 20;
    last = t + bench.period_ps - 20;
    core = bench.core_edge_after_ps(first - 40);
    if (core <= last + 40) begin
      if (core - first > last - core)
        last = core - 40;
      else
        first = core + 40;
    end
    spacing = (last - first) / count;
    for (int i = 0; i < count; i++) begin
      wait_until_ps(first + i * spacing);
      bench.capture(k, lane_code[k]);
      lane_clk[k] = 1'b1;
      wait_until_ps(first + i * spacing + spacing / 4);
      lane_code[k] = bench.code_for(k, frame);
      wait_until_ps(first + i * spacing + spacing / 2);
      lane_clk[k] = 1'b0;
    end
  endtask

  function automatic void drive_valid(int k, logic level);
    if (level && !lane_clk_valid[k])
      bench.valid_rose(k);
    lane_clk_valid[k] = level;
  endfunction

  task automatic pulse_valid(int k, longint delay, longint length);
    pulse_end_ps[k] = now_ps() + delay + length;
    wait_until_ps(now_ps() + delay);
    drive_valid(k, 1'b0);
    wait_until_ps(now_ps() + length);
    drive_valid(k, 1'b1);
  endtask

  // Each cycle the DDC word is checked after the edge, the ports are driven,
  // and the streams are sampled just before the next edge.
  task automatic run_cycles();
    longint n, edge_time;
    forever begin
      @(posedge core_clk);
      n = bench.core_edges;
      edge_time = bench.core_edge_ps;
      wait_until_ps(edge_time + bench.sample_offset_ps);
      bench.check_ddc(n, ddc_sample, ddc_overrange);
      bench.check_register_clocks(n);

      wait_until_ps(edge_time + bench.drive_offset_ps);
      bench.packet_drive(n);
      pkt_in_valid = bench.in_valid_drive;
      pkt_in_data = bench.in_data_drive;
      pkt_out_ready = bench.out_ready_drive;
      rst_n = bench.reset_level;
      sysref = bench.sysref_level;
      ddc_cal_freeze = bench.freeze_level;
      for (int k = 0; k < 4; k++) begin
        if (bench.valid_pulse_delay_ps[k] >= 0) begin
          // The arguments are copied as the process forks, before the
          // request is cleared below.
          fork
            automatic int lane = k;
            automatic longint delay = bench.valid_pulse_delay_ps[k];
            automatic longint length = bench.valid_pulse_length_ps[k];
            pulse_valid(lane, delay, length);
          join_none
          bench.valid_pulse_delay_ps[k] = -1;
        end else if (now_ps() > pulse_end_ps[k])
          drive_valid(k, bench.valid_level[k]);
      end

      wait_until_ps(edge_time + bench.check_offset_ps);
      bench.packet_check(n, pkt_in_ready, pkt_out_valid, pkt_out_data);
    end
  endtask

  task automatic watchdog();
    wait_until_ps(bench.watchdog_cycles * bench.period_ps);
    bench.fail($sformatf("watchdog: run still going after %0d cycles", bench.watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  initial begin
    string test_name;
    int seed;
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    bench = new(test_name, seed, period_ns);
    bench.configure();

    core_clk = 1'b0;
    rst_n = 1'b0;
    sysref = 1'b0;
    ddc_cal_freeze = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_in_data = 0;
    pkt_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 0;
    for (int k = 0; k < 4; k++) begin
      lane_clk[k] = 1'b0;
      lane_clk_valid[k] = 1'b1;
      pulse_end_ps[k] = 0;
    end

    fork
      run_core_clock();
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
      run_cycles();
      watchdog();
      bench.run();
    join_none
  end

endmodule
