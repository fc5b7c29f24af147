// Stimulus, checks and runs of the Achillea-LIN testbench

class achillea_lin_bench;

  typedef achillea_lin_reference::coefficients_t coefficients_t;

  localparam int LATENCY = 11;
  localparam int SWEEP_CYCLES = 3161;
  localparam int RING = 512;
  localparam int ERROR_LIMIT = 25;
  localparam int RESET_STAGES = 2;
  localparam longint FAR = 64'sd1 <<< 60;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_FRAME = 16'h0002;
  localparam logic [15:0] ADDRESS_SOLVER = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_STICKY = 16'h0005;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h0006;
  localparam logic [15:0] ADDRESS_INTERVAL = 16'h0010;

  localparam int SOURCE_BUSY = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_CONSTANT = 2;
  localparam int SOURCE_PATTERN = 3;

  localparam int WORD_WRITE_HEADER = 1;
  localparam int WORD_WRITE_DATA = 2;
  localparam int WORD_READ = 3;
  localparam int WORD_READBACK = 4;
  localparam int WORD_OTHER = 5;

  localparam int READ_PORT = 0;
  localparam int WRITE_PORT = 1;
  localparam int BOUNDARY_SLACK = 4;
  localparam int CLOCK_SOURCE = 6;

  typedef enum int {LANE_OFF, LANE_SEARCH, LANE_LOCKED} lane_state_t;

  typedef struct packed {
    longint first;
    longint last;
    int offset;
    logic [3:0][17:0] codes;
  } code_window_t;

  typedef struct packed {
    logic [31:0] word;
    int request;
    int kind;
    longint earliest;
  } request_word_t;

  typedef struct packed {
    int request;
    int kind;
    logic [15:0] address;
    int lane;
  } response_t;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint period_ps;
  longint drive_offset_ps;
  longint sample_offset_ps;
  longint check_offset_ps;
  longint act_offset_ps;
  int error_count;
  bit stopping;
  longint unsigned random_state;
  longint watchdog_cycles;

  // Port levels for the module
  bit reset_level;
  bit sysref_level;
  bit freeze_level;
  bit valid_level [4];
  longint valid_pulse_delay_ps [4];
  longint valid_pulse_length_ps [4];
  bit in_valid_drive;
  logic [31:0] in_data_drive;
  bit out_ready_drive;

  // Lanes picked for a run
  int special_lane;
  int other_lane;
  int order [4];

  // Clocks
  longint core_phase_ps;
  longint core_edges;
  longint core_edge_ps;
  longint lane_phase_ps [4];
  longint lane_drift_target_ps [4];
  int lane_drift_step_ps [4];
  bit lane_running [4];
  bit lane_jitter [4];
  int lane_skips [4];
  int lane_burst [4];
  longint pause_capture [4];
  longint burst_capture [4];
  int jitter_max_ps;

  // Captured codes, by lane edge
  longint lane_edges [4];
  longint lane_code_frame [4];
  logic [17:0] capture_code [4][RING];
  longint capture_frame [4][RING];
  longint capture_core [4][RING];

  // Code source
  int source_mode [4];
  logic [17:0] source_constant [4];
  code_window_t code_window [4][$];
  real signal_middle;
  real signal_half;
  real noise_rms;
  real signal_floor;
  real tone_amplitude [3];
  real tone_step [3];
  real tone_phase [3];
  real threshold_error [4][16];
  real level_error [4][16];
  real residue_gain [4];
  real residue_cubic [4];
  int pattern_weight [4][64];
  int pattern_low [4][64];
  int pattern_width [4][64];
  int pattern_total [4];

  // Sample checker
  lane_state_t lane_state [4];
  longint lane_delta [4];
  longint search_delta [4][$];
  int search_age [4];
  bit drop_allowed [4];
  bit shift_allowed [4];
  bit latency_check [4];
  bit frame_check [4];
  int applied_frame [4];
  int lane_latency [4];
  int lane_drops [4];
  int lane_locks [4];
  longint drop_edge [4];
  longint drop_loose [4];
  longint silent_last [4];
  longint valid_rise_capture [4];
  int repeated_failures [7];
  int quiet_failures;
  int base_latency;
  bit framed_expected;
  longint first_reset_edge;
  longint zero_word_first;
  longint zero_word_last;
  longint window_first;
  longint window_last;
  longint window_cycles;
  longint window_samples;

  coefficients_t coefficient_version [4][$];
  longint version_earliest [4][$];
  longint version_deadline [4][$];
  int version_id [4][$];
  int next_version_id;
  int use_w [4];
  int use_gk [4];

  // Packet streams
  request_word_t request_queue [$];
  bit request_presented;
  response_t response_queue [$];
  int response_position;
  bit response_busy;
  int next_request;
  logic [15:0] request_address [int];
  bit request_started [int];
  longint request_taken_edge [int];
  bit response_done [int];
  logic [31:0] response_value [int];
  logic [31:0] response_expect [int];
  logic [31:0] response_mask [int];
  bit response_model [int];
  logic [31:0] readback_header;
  longint last_response_edge;
  logic [63:0] readback_fields [256];
  longint readback_field_edge [256];
  bit out_hold_all;
  longint out_last_word_hold_until;
  int out_backpressure_percent;
  int in_bubble_percent;
  bit hold_pending;
  logic [31:0] held_word;
  longint ready_skip_first;
  longint ready_skip_last;
  longint reset_low_first;
  longint reset_low_last;
  longint response_flush_edge;

  // Register model
  logic [4:0] control_model;
  logic [3:0] frame_pending;
  logic [31:0] solver_model;
  longint reset_end_edge;

  // Statistics run
  int rotation [4];
  logic [63:0] lane_fields [4][256];

  // Register-file clocks, reported by a probe that only some runs bind in
  static achillea_lin_bench current;
  bit register_clocks;
  bit register_clocks_exact;
  longint register_pulses [4][4][2];
  longint register_last_pulse [4][4][2];

  // Phase run. The synchronizer model of that run fills in the offsets.
  static bit gray_model [4];
  static int gray_offset_ps [4];
  static string gray_offset_source [4];
  static string gray_model_problem;
  int draws;
  longint draw_phase [4][$];
  int draw_latency [4][$];

  // Random numbers

  function longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  function real random_unit();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  // Time

  function longint now_ps();
    real now;
    // Scaled in the same expression, $realtime loses its fraction inside a class function.
    now = $realtime;
    now = now * 1000.0;
    return longint'(now);
  endfunction

  task wait_until_ps(longint target);
    longint now;
    now = now_ps();
    if (target > now)
      #(real'(target - now) / 1000.0);
  endtask

  function longint edge_ps(longint n);
    return core_phase_ps + (n - 1) * period_ps;
  endfunction

  function longint core_edge_after_ps(longint t);
    longint n;
    n = (t - core_phase_ps + period_ps - 1) / period_ps;
    if (n < 0)
      n = 0;
    return core_phase_ps + n * period_ps;
  endfunction

  // Runs act at this point of a cycle, ahead of the port drivers, so that
  // whatever they set reaches the ports in the same cycle.
  task wait_edge(longint n);
    wait_until_ps(edge_ps(n) + act_offset_ps);
  endtask

  task cycles(longint count);
    wait_edge(core_edges + count);
  endtask

  task next_cycle();
    wait_edge(core_edges + 1);
  endtask

  // Reporting

  // The time step goes on after $finish, so later checks stay silent.
  function void fail(string message);
    if (stopping)
      return;
    error_count = error_count + 1;
    $display("ERROR at cycle %0d: %s", core_edges, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d checks failed, run stopped", error_count);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  // A check that fails every cycle (a lane or a stream) is reported three
  // times, and later failures only count.
  function void repeated_fail(int source, string message);
    repeated_failures[source] = repeated_failures[source] + 1;
    if (repeated_failures[source] <= 3)
      fail(message);
    else
      quiet_failures = quiet_failures + 1;
  endfunction

  function void note(string message);
    $display("cycle %0d: %s", core_edges, message);
  endfunction

  function void expect_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
  endfunction

  // Lane clocks

  function longint lane_edge_ps(int k, longint frame);
    longint size;
    if (!lane_jitter[k])
      return frame * period_ps + lane_phase_ps[k];
    size = longint'(random_range(1, jitter_max_ps));
    return frame * period_ps + lane_phase_ps[k] + ((random64() & 1) ? size : -size);
  endfunction

  function void capture(int k, logic [17:0] code);
    longint e;
    int slot;
    e = lane_edges[k];
    slot = int'(e % RING);
    capture_code[k][slot] = code;
    capture_frame[k][slot] = lane_code_frame[k];
    capture_core[k][slot] = core_edges;
    lane_edges[k] = e + 1;
  endfunction

  function logic [17:0] code_for(int k, longint frame);
    lane_code_frame[k] = frame;
    return next_code(k, lane_edges[k], frame);
  endfunction

  // The last capture before a pause is kept for the drop check.
  function void skip_edge(int k);
    if (pause_capture[k] < 0)
      pause_capture[k] = lane_edges[k] - 1;
    lane_skips[k] = lane_skips[k] - 1;
  endfunction

  function void valid_rose(int k);
    valid_rise_capture[k] = lane_edges[k];
  endfunction

  function void drift_step(int k);
    if (lane_phase_ps[k] < lane_drift_target_ps[k])
      lane_phase_ps[k] = lane_phase_ps[k] + lane_drift_step_ps[k];
    else if (lane_phase_ps[k] > lane_drift_target_ps[k])
      lane_phase_ps[k] = lane_phase_ps[k] - lane_drift_step_ps[k];
  endfunction

  function real random_normal();
    return (random_unit() + random_unit() + random_unit() + random_unit() - 2.0) * 1.7320508;
  endfunction

  // Synthetic sub-ADC: three tones and noise through a first stage with level
  // and threshold errors and a residue amplifier with about 2% excess gain
  // and some compression at the edges.
  function logic [17:0] adc_code(int k, longint frame);
    real instant, value, residue, amplified;
    int c1, residue_code;
    instant = 4.0 * real'(frame) + real'(k);
    value = 0.0;
    for (int j = 0; j < 3; j++)
      value = value + tone_amplitude[j] * $sin(tone_step[j] * instant + tone_phase[j]);
    value = signal_middle + signal_half * value + noise_rms * random_normal() + 40.0 * (random_unit() - 0.5);
    if (value < signal_floor)
      value = signal_floor;

    c1 = 0;
    for (int j = 1; j < 16; j++)
      if (value >= -65536.0 + 8192.0 * real'(j) + threshold_error[k][j])
        c1 = j;

    residue = value + 69632.0 - 8192.0 * real'(c1) - level_error[k][c1] - 8192.0;
    amplified = 8192.0 + residue_gain[k] * residue
                + residue_cubic[k] * residue * residue * residue / 68719476736.0
                + 3.0 * (random_unit() - 0.5);
    residue_code = int'(amplified);
    if (residue_code < 0)
      residue_code = 0;
    if (residue_code > 16383)
      residue_code = 16383;
    return {4'(c1), 14'(residue_code)};
  endfunction

  // Drawn bin, then a residue in that bin's own window
  function logic [17:0] pattern_code(int k);
    int pick, bin;
    pick = random_range(0, pattern_total[k] - 1);
    bin = 0;
    while (pick >= pattern_weight[k][bin]) begin
      pick = pick - pattern_weight[k][bin];
      bin++;
    end
    return {6'(bin), 12'(pattern_low[k][bin] + random_range(0, pattern_width[k][bin] - 1))};
  endfunction

  // A run of codes with uneven counts, each bin's residues in a window of
  // random width and place, so that code means, spreads and third moments
  // vary widely and some codes fall under the count limits. Code 0 stays
  // empty because a held readback reads its bins before the boundary.
  function void new_pattern(int k);
    int first, last, scale, inner;
    first = random_range(1, 6);
    last = first + random_range(5, 15 - first);
    pattern_total[k] = 0;
    for (int c = 0; c < 16; c++) begin
      scale = random_range(0, 7) == 0 ? random_range(0, 1) : random_range(4, 12);
      inner = random_range(0, 2);
      for (int j = 0; j < 4; j++) begin
        int b, width;
        b = 4 * c + j;
        if (c < first || c > last || (j == 1 && inner == 2) || (j == 2 && inner == 1))
          pattern_weight[k][b] = 0;
        else if (j == 1 || j == 2)
          pattern_weight[k][b] = scale * random_range(1, 10);
        else
          pattern_weight[k][b] = random_range(0, 2) == 0 ? scale * random_range(1, 3) : 0;
        width = 1 << random_range(0, 12);
        pattern_width[k][b] = width;
        pattern_low[k][b] = random_range(0, 4096 - width);
        pattern_total[k] = pattern_total[k] + pattern_weight[k][b];
      end
    end
    if (pattern_total[k] == 0) begin
      pattern_weight[k][4 * first + 1] = 1;
      pattern_total[k] = 1;
    end
  endfunction

  function logic [17:0] next_code(int k, longint e, longint frame);
    for (int i = code_window[k].size() - 1; i >= 0; i--)
      if (code_window[k][i].last < e)
        code_window[k].delete(i);
    foreach (code_window[k][i])
      if (e >= code_window[k][i].first && e <= code_window[k][i].last)
        return code_window[k][i].codes[int'(((e + code_window[k][i].offset) % 4 + 4) % 4)];
    case (source_mode[k])
      SOURCE_CONSTANT: return source_constant[k];
      SOURCE_PATTERN: return pattern_code(k);
      SOURCE_RANDOM: return 18'(random64());
      default: return adc_code(k, frame);
    endcase
  endfunction

  // Codes for DDC edges first to last
  function void add_window(int k, longint first, longint last, logic [3:0][17:0] codes);
    code_window_t window;
    if (lane_state[k] != LANE_LOCKED)
      fail($sformatf("lane %0d is not aligned, so its samples cannot be placed", k));
    window.first = first - lane_delta[k];
    window.last = last - lane_delta[k];
    window.offset = int'(lane_delta[k] % 4);
    window.codes = codes;
    if (window.first <= lane_edges[k] + 1)
      fail($sformatf("lane %0d window starts too early", k));
    code_window[k].push_back(window);
  endfunction

  function void add_constant_window(int k, longint first, longint last, logic [17:0] code);
    add_window(k, first, last, {code, code, code, code});
  endfunction

  // Coefficient versions

  function void reset_versions();
    for (int k = 0; k < 4; k++) begin
      coefficient_version[k].delete();
      version_earliest[k].delete();
      version_deadline[k].delete();
      version_id[k].delete();
      coefficient_version[k].push_back(achillea_lin_reference::nominal());
      version_earliest[k].push_back(0);
      version_deadline[k].push_back(0);
      version_id[k].push_back(next_version_id);
      next_version_id = next_version_id + 1;
      use_w[k] = 0;
      use_gk[k] = 0;
    end
  endfunction

  function coefficients_t latest_coefficients(int k);
    return coefficient_version[k][coefficient_version[k].size() - 1];
  endfunction

  function int add_version(int k, coefficients_t set, longint earliest, longint deadline);
    coefficient_version[k].push_back(set);
    version_earliest[k].push_back(earliest);
    version_deadline[k].push_back(deadline);
    version_id[k].push_back(next_version_id);
    next_version_id = next_version_id + 1;
    return next_version_id - 1;
  endfunction

  function void set_deadline(int k, int id, longint deadline);
    foreach (version_id[k][v])
      if (version_id[k][v] == id)
        version_deadline[k][v] = deadline;
  endfunction

  function void apply_deadlines(int k, longint n);
    foreach (version_deadline[k][v])
      if (version_deadline[k][v] <= n) begin
        if (use_w[k] < v)
          use_w[k] = v;
        if (use_gk[k] < v)
          use_gk[k] = v;
      end
    while (use_w[k] > 0 && use_gk[k] > 0) begin
      void'(coefficient_version[k].pop_front());
      void'(version_earliest[k].pop_front());
      void'(version_deadline[k].pop_front());
      void'(version_id[k].pop_front());
      use_w[k] = use_w[k] - 1;
      use_gk[k] = use_gk[k] - 1;
    end
  endfunction

  // A sample matches when some pair of versions that the pipeline can mix gives
  // it: weights of version a and gain and cubic of a or the next one.
  function bit sample_matches(int k, longint n, logic [17:0] code, logic [15:0] field, bit overrange,
                              bit take);
    logic [15:0] y;
    bit saturated;
    int last;
    last = coefficient_version[k].size() - 1;
    for (int a = use_w[k]; a <= last; a++)
      for (int b = a; b <= a + 1 && b <= last; b++) begin
        if (b < use_gk[k] || version_earliest[k][b] > n)
          continue;
        achillea_lin_reference::sample(code, coefficient_version[k][a], coefficient_version[k][b], y, saturated);
        if (y == field && saturated == overrange) begin
          if (take) begin
            use_w[k] = a;
            use_gk[k] = b;
          end
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  function bit capture_exists(int k, longint e);
    return e >= 0 && e < lane_edges[k] && e >= lane_edges[k] - RING + 8;
  endfunction

  function logic [17:0] captured(int k, longint e);
    return capture_code[k][int'(e % RING)];
  endfunction

  function longint capture_latency(int k, longint n, longint e);
    return n - capture_core[k][int'(e % RING)];
  endfunction

  function string describe(int k, longint n, longint e, logic [15:0] field, bit overrange);
    logic [15:0] y;
    bit saturated;
    achillea_lin_reference::sample(captured(k, e), latest_coefficients(k), latest_coefficients(k), y, saturated);
    return $sformatf("lane %0d code %05h gives %0d/%0d with the latest coefficients, DDC has %0d/%0d",
                     k, captured(k, e), $signed(y), saturated, $signed(field), overrange);
  endfunction

  function void lock_lane(int k, longint n, longint delta, logic [15:0] field, bit overrange);
    longint e, latency;
    e = n - delta;
    latency = capture_latency(k, n, e);
    lane_state[k] = LANE_LOCKED;
    lane_delta[k] = delta;
    lane_latency[k] = int'(latency);
    lane_locks[k] = lane_locks[k] + 1;
    void'(sample_matches(k, n, captured(k, e), field, overrange, 1'b1));
    note($sformatf("lane %0d aligned, latency %0d cycles, frame delay %0d", k, latency, applied_frame[k]));
    if (!latency_check[k] || shift_allowed[k])
      return;
    if (latency != LATENCY + applied_frame[k])
      repeated_fail(k, $sformatf("lane %0d latency is %0d cycles, expected %0d", k, latency,
                                 LATENCY + applied_frame[k]));
    if (base_latency < 0)
      base_latency = int'(latency) - applied_frame[k];
    else if (int'(latency) - applied_frame[k] != base_latency)
      repeated_fail(k, $sformatf("lane %0d latency %0d differs from the %0d measured before (frame delay %0d)",
                                 k, latency, base_latency, applied_frame[k]));
  endfunction

  function void start_search(int k, longint n, logic [15:0] field, bit overrange);
    longint latency;
    search_delta[k].delete();
    for (longint e = lane_edges[k] - 1; e >= 0 && e >= lane_edges[k] - 48; e--) begin
      latency = capture_latency(k, n, e);
      if (latency >= 4 && latency <= 30 && sample_matches(k, n, captured(k, e), field, overrange, 1'b0))
        search_delta[k].push_back(n - e);
    end
    if (search_delta[k].size() == 0) begin
      repeated_fail(k, $sformatf("lane %0d output %0d/%0d matches no code captured in the last 30 cycles",
                                 k, $signed(field), overrange));
      return;
    end
    lane_state[k] = LANE_SEARCH;
    search_age[k] = 0;
    if (search_delta[k].size() == 1)
      lock_lane(k, n, search_delta[k][0], field, overrange);
  endfunction

  function void continue_search(int k, longint n, logic [15:0] field, bit overrange);
    longint e;
    for (int i = search_delta[k].size() - 1; i >= 0; i--) begin
      e = n - search_delta[k][i];
      if (!capture_exists(k, e) || !sample_matches(k, n, captured(k, e), field, overrange, 1'b0))
        search_delta[k].delete(i);
    end
    search_age[k] = search_age[k] + 1;
    if (search_delta[k].size() == 0) begin
      lane_state[k] = LANE_OFF;
      if (field != 0 || overrange || !drop_allowed[k])
        repeated_fail(k, $sformatf("lane %0d samples follow no steady latency", k));
      return;
    end
    if (search_delta[k].size() == 1) begin
      lock_lane(k, n, search_delta[k][0], field, overrange);
      return;
    end
    if (search_age[k] > 64) begin
      foreach (search_delta[k][i])
        if (capture_latency(k, n, n - search_delta[k][i]) == LATENCY + applied_frame[k]) begin
          lock_lane(k, n, search_delta[k][i], field, overrange);
          return;
        end
      repeated_fail(k, $sformatf("lane %0d latency stays ambiguous", k));
      lane_state[k] = LANE_OFF;
    end
  endfunction

  function bit check_locked(int k, longint n, logic [15:0] field, bit overrange);
    longint e, latency;
    int shifts [8];
    e = n - lane_delta[k];
    if (!capture_exists(k, e)) begin
      if (field == 0 && !overrange && drop_allowed[k]) begin
        lane_state[k] = LANE_OFF;
        lane_drops[k] = lane_drops[k] + 1;
        note($sformatf("lane %0d dropped", k));
      end else begin
        repeated_fail(k, $sformatf("lane %0d carries %0d/%0d, which no capture of %0d cycles before gives",
                                   k, $signed(field), overrange, lane_delta[k]));
        lane_state[k] = LANE_OFF;
      end
      return 1'b0;
    end

    if (sample_matches(k, n, captured(k, e), field, overrange, 1'b1)) begin
      latency = capture_latency(k, n, e);
      lane_latency[k] = int'(latency);
      if (latency_check[k] && !shift_allowed[k] && latency != LATENCY + applied_frame[k])
        repeated_fail(k, $sformatf("lane %0d latency moved to %0d cycles, expected %0d", k, latency,
                                   LATENCY + applied_frame[k]));
      return 1'b1;
    end

    if (field == 0 && !overrange && drop_allowed[k]) begin
      lane_state[k] = LANE_OFF;
      lane_drops[k] = lane_drops[k] + 1;
      note($sformatf("lane %0d dropped", k));
      return 1'b0;
    end

    if (shift_allowed[k]) begin
      shifts = '{1, -1, 2, -2, 3, -3, 4, -4};
      foreach (shifts[i]) begin
        e = n - (lane_delta[k] + shifts[i]);
        if (capture_exists(k, e) && sample_matches(k, n, captured(k, e), field, overrange, 1'b0)) begin
          note($sformatf("lane %0d read pointer moved by %0d", k, -shifts[i]));
          lock_lane(k, n, lane_delta[k] + shifts[i], field, overrange);
          return 1'b1;
        end
      end
    end

    repeated_fail(k, {"sample mismatch: ", describe(k, n, e, field, overrange)});
    lane_state[k] = LANE_OFF;
    return 1'b0;
  endfunction

  function void check_ddc(longint n, logic [63:0] word, logic [3:0] overrange);
    logic [15:0] field;
    longint frame [4];
    bit framed [4];
    int samples;
    longint reference_frame;
    bit have_reference;

    if (n < first_reset_edge)
      return;

    for (int k = 0; k < 4; k++)
      apply_deadlines(k, n);

    if (n >= zero_word_first && n <= zero_word_last) begin
      if (word != 0 || overrange != 0)
        fail($sformatf("DDC word %016h/%1h during core reset", word, overrange));
      for (int k = 0; k < 4; k++)
        lane_state[k] = LANE_OFF;
      return;
    end

    samples = 0;
    for (int k = 0; k < 4; k++) begin
      field = word[16 * k +: 16];
      framed[k] = 1'b0;
      case (lane_state[k])
        LANE_OFF:
          if (field != 0 || overrange[k]) begin
            if (n <= silent_last[k])
              repeated_fail(k, $sformatf("lane %0d carries %0d/%0d at edge %0d while its pointer is unsteady", k,
                                         $signed(field), overrange[k], n));
            else if (!framed_expected)
              repeated_fail(k, $sformatf("lane %0d field %0d before the block is framed", k, $signed(field)));
            else
              start_search(k, n, field, overrange[k]);
          end
        LANE_SEARCH:
          continue_search(k, n, field, overrange[k]);
        default:
          if (n >= drop_edge[k]) begin
            if (field != 0 || overrange[k])
              repeated_fail(k, $sformatf("lane %0d carries %0d/%0d at edge %0d, after its drop", k, $signed(field),
                                         overrange[k], n));
            lane_state[k] = LANE_OFF;
            lane_drops[k] = lane_drops[k] + 1;
            drop_edge[k] = FAR;
            note($sformatf("lane %0d dropped", k));
          end else if (n >= drop_loose[k])
            note($sformatf("lane %0d sample %0d/%0d ahead of its drop not checked", k, $signed(field), overrange[k]));
          else if (check_locked(k, n, field, overrange[k])) begin
            samples = samples + 1;
            frame[k] = capture_frame[k][int'((n - lane_delta[k]) % RING)];
            framed[k] = frame_check[k];
          end
      endcase
    end

    have_reference = 1'b0;
    reference_frame = 0;
    for (int k = 0; k < 4; k++)
      if (framed[k]) begin
        if (!have_reference) begin
          reference_frame = frame[k];
          have_reference = 1'b1;
        end else if (frame[k] != reference_frame)
          repeated_fail(k, $sformatf("DDC word mixes frames: lane %0d carries frame %0d, another lane frame %0d",
                                     k, frame[k], reference_frame));
      end

    if (n >= window_first && n <= window_last) begin
      window_cycles = window_cycles + 1;
      window_samples = window_samples + samples;
    end
  endfunction

  // Register model

  function logic [15:0] w1_address(int lane, int k);
    return 16'(16'h0100 + 32 * lane + k);
  endfunction

  function logic [15:0] g2_address(int lane);
    return 16'(16'h0110 + 32 * lane);
  endfunction

  function logic [15:0] k3_address(int lane);
    return 16'(16'h0111 + 32 * lane);
  endfunction

  function void register_written(logic [15:0] address, logic [31:0] data, longint taken_at);
    int lane, index;
    coefficients_t next;
    case (address)
      ADDRESS_CONTROL: control_model = data[4:0];
      ADDRESS_FRAME: frame_pending = data[3:0];
      ADDRESS_SOLVER: solver_model = data & 32'h0000_777f;
      default:
        if (address >= 16'h0100 && address < 16'h0180) begin
          lane = (int'(address) - 256) / 32;
          index = (int'(address) - 256) % 32;
          if (index < 18) begin
            next = latest_coefficients(lane);
            if (index < 16)
              next.w1[index] = data[19:0];
            else if (index == 16)
              next.g2 = data[15:0];
            else
              next.k3 = data[15:0];
            void'(add_version(lane, next, taken_at + 2, taken_at + 24));
          end
        end
    endcase
  endfunction

  // Expected register read
  function void expected_register(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    int lane, index;
    coefficients_t set;
    value = 0;
    mask = 32'hffff_ffff;
    if (address == ADDRESS_ID)
      value = 32'h4c49_4e01;
    else if (address == ADDRESS_CONTROL)
      value = {27'd0, control_model};
    else if (address == ADDRESS_FRAME)
      value = {28'd0, frame_pending};
    else if (address == ADDRESS_SOLVER)
      value = solver_model;
    else if (address == ADDRESS_STATUS || address == ADDRESS_STICKY || address == ADDRESS_CLEAR
             || (address >= ADDRESS_INTERVAL && address < ADDRESS_INTERVAL + 4))
      mask = 0;
    else if (address >= 16'h0100 && address < 16'h0180) begin
      lane = (int'(address) - 256) / 32;
      index = (int'(address) - 256) % 32;
      set = latest_coefficients(lane);
      if (index < 16)
        value = {{12{set.w1[index][19]}}, set.w1[index]};
      else if (index == 16)
        value = {16'd0, set.g2};
      else if (index == 17)
        value = {{16{set.k3[15]}}, set.k3};
    end
  endfunction

  // Packet streams

  function int post_write(logic [15:0] address, logic [31:0] data, longint earliest = 0, int gap = 0);
    int id;
    id = next_request;
    next_request = next_request + 1;
    request_address[id] = address;
    request_queue.push_back('{{4'h1, 12'h000, address}, id, WORD_WRITE_HEADER, earliest - 1 - gap});
    request_queue.push_back('{data, id, WORD_WRITE_DATA, earliest});
    return id;
  endfunction

  function int post_read(logic [15:0] address, bit check, logic [31:0] value, logic [31:0] mask);
    int id;
    id = next_request;
    next_request = next_request + 1;
    request_address[id] = address;
    if (check) begin
      response_expect[id] = value;
      response_mask[id] = mask;
    end
    request_queue.push_back('{{4'h2, 12'h000, address}, id, WORD_READ, 0});
    return id;
  endfunction

  // The expected value is taken when the header goes in, after every earlier write.
  function int post_model_read(logic [15:0] address);
    int id;
    id = post_read(address, 1'b0, 0, 0);
    response_model[id] = 1'b1;
    return id;
  endfunction

  function int post_readback(int lane);
    int id;
    id = next_request;
    next_request = next_request + 1;
    request_address[id] = 16'(lane);
    request_queue.push_back('{{4'h3, 26'd0, 2'(lane)}, id, WORD_READBACK, 0});
    return id;
  endfunction

  function int post_other(logic [31:0] word);
    int id;
    id = next_request;
    next_request = next_request + 1;
    request_queue.push_back('{word, id, WORD_OTHER, 0});
    return id;
  endfunction

  task wait_taken(int id);
    longint limit;
    limit = core_edges + 20000;
    while (!request_taken_edge.exists(id)) begin
      next_cycle();
      if (core_edges > limit) begin
        fail($sformatf("request %0d was never taken", id));
        return;
      end
    end
  endtask

  task wait_response(int id);
    longint limit;
    limit = core_edges + 20000;
    while (!response_done.exists(id)) begin
      next_cycle();
      if (core_edges > limit) begin
        fail($sformatf("no response to request %0d", id));
        return;
      end
    end
  endtask

  task wait_idle();
    longint limit;
    limit = core_edges + 40000;
    while (request_queue.size() > 0 || response_queue.size() > 0 || request_presented) begin
      next_cycle();
      if (core_edges > limit) begin
        fail("packet streams never went idle");
        return;
      end
    end
  endtask

  task host_write(logic [15:0] address, logic [31:0] data);
    wait_taken(post_write(address, data, 0));
  endtask

  task host_read(logic [15:0] address, output logic [31:0] data);
    int id;
    id = post_read(address, 1'b0, 0, 0);
    wait_response(id);
    data = response_value.exists(id) ? response_value[id] : 32'd0;
  endtask

  task host_readback(int lane, output logic [31:0] header);
    int id;
    id = post_readback(lane);
    wait_response(id);
    header = readback_header;
  endtask

  function int response_length(response_t response);
    return response.kind == WORD_READ ? 2 : 513;
  endfunction

  function void request_word_taken(request_word_t item, longint taken_at);
    logic [31:0] value, mask;
    case (item.kind)
      WORD_WRITE_HEADER:
        request_started[item.request] = 1'b1;
      WORD_WRITE_DATA: begin
        request_taken_edge[item.request] = taken_at;
        register_written(request_address[item.request], item.word, taken_at);
      end
      WORD_READ, WORD_READBACK: begin
        if (response_model.exists(item.request)) begin
          expected_register(request_address[item.request], value, mask);
          response_expect[item.request] = value;
          response_mask[item.request] = mask;
        end
        request_started[item.request] = 1'b1;
        request_taken_edge[item.request] = taken_at;
        response_queue.push_back('{item.request, item.kind, request_address[item.request],
                                   int'(request_address[item.request])});
        response_busy = 1'b1;
      end
      default:
        request_taken_edge[item.request] = taken_at;
    endcase
  endfunction

  function void response_word_taken(logic [31:0] word, longint taken_at);
    response_t head;
    int index;
    if (response_queue.size() == 0) begin
      fail($sformatf("response word %08h with no request", word));
      return;
    end
    head = response_queue[0];
    if (head.kind == WORD_READ) begin
      if (response_position == 0)
        expect_equal($sformatf("read header for address %04h", head.address), word, {4'h2, 12'h000, head.address});
      else begin
        response_value[head.request] = word;
        if (response_mask.exists(head.request)
            && ((word ^ response_expect[head.request]) & response_mask[head.request]) != 0)
          fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", head.address, word,
                         response_expect[head.request], response_mask[head.request]));
      end
    end else begin
      if (response_position == 0) begin
        readback_header = word;
        if (word[31:24] != {4'h3, 2'b00, 2'(head.lane)} || word[7:0] != 0)
          fail($sformatf("readback header %08h for lane %0d", word, head.lane));
      end else begin
        index = (response_position - 1) / 2;
        if ((response_position - 1) % 2 == 0)
          readback_fields[index][31:0] = word;
        else begin
          readback_fields[index][63:32] = word;
          readback_field_edge[index] = taken_at;
        end
      end
    end
    response_position = response_position + 1;
    if (response_position == response_length(head)) begin
      response_done[head.request] = 1'b1;
      last_response_edge = taken_at;
      void'(response_queue.pop_front());
      response_position = 0;
      response_busy = 1'b0;
    end
  endfunction

  function bit output_ready(longint n);
    if (out_hold_all)
      return 1'b0;
    if (response_queue.size() > 0 && response_position == response_length(response_queue[0]) - 1
        && n + 1 < out_last_word_hold_until)
      return 1'b0;
    if (out_backpressure_percent > 0)
      return random_range(0, 99) >= out_backpressure_percent;
    return 1'b1;
  endfunction

  // Core reset of the streams
  function void flush_packet_state();
    for (int i = request_queue.size() - 1; i >= 0; i--)
      if (request_started.exists(request_queue[i].request)) begin
        if (i == 0)
          request_presented = 1'b0;
        request_queue.delete(i);
      end
    foreach (response_queue[i])
      response_done[response_queue[i].request] = 1'b1;
    response_queue.delete();
    response_position = 0;
    response_busy = 1'b0;
    hold_pending = 1'b0;
  endfunction

  // Stream drive
  function void packet_drive(longint n);
    if (n == response_flush_edge)
      flush_packet_state();
    if (!request_presented && request_queue.size() > 0 && request_queue[0].earliest <= n + 1
        && (in_bubble_percent == 0 || random_range(0, 99) >= in_bubble_percent))
      request_presented = 1'b1;
    in_valid_drive = request_presented;
    in_data_drive = request_presented ? request_queue[0].word : 32'(random64());
    out_ready_drive = output_ready(n);
  endfunction

  // Stream checks and transfers
  function void packet_check(longint n, bit ready, bit out_valid, logic [31:0] out_data);
    bit expected_ready;
    bit in_reset;
    if (n < first_reset_edge)
      return;

    in_reset = n >= reset_low_first && n <= reset_low_last;
    if (!(n >= ready_skip_first && n <= ready_skip_last)) begin
      expected_ready = in_reset ? 1'b0 : !response_busy;
      if (ready != expected_ready)
        repeated_fail(4, $sformatf("pkt_in_ready is %0d, expected %0d", ready, expected_ready));
      if (in_reset && out_valid)
        repeated_fail(5, "pkt_out_valid high during core reset");
      if (!in_reset) begin
        if (hold_pending && (!out_valid || out_data != held_word))
          repeated_fail(5, $sformatf("response word %08h withdrawn before it was taken", held_word));
        if (out_valid && response_queue.size() == 0)
          repeated_fail(5, $sformatf("pkt_out_valid with word %08h and no request waiting", out_data));
      end
    end
    hold_pending = out_valid && !out_ready_drive;
    held_word = out_data;

    if (in_valid_drive && ready) begin
      request_word_taken(request_queue.pop_front(), n + 1);
      request_presented = 1'b0;
    end
    if (out_valid && out_ready_drive)
      response_word_taken(out_data, n + 1);
  endfunction

  // Block control

  function logic [3:0] frame_delays_for_phases(bit [3:0] ignore);
    bit any_late;
    logic [3:0] delays;
    any_late = 1'b0;
    delays = 0;
    for (int k = 0; k < 4; k++)
      if (!ignore[k] && lane_phase_ps[k] > core_phase_ps)
        any_late = 1'b1;
    for (int k = 0; k < 4; k++)
      if (!ignore[k] && lane_phase_ps[k] < core_phase_ps && any_late)
        delays[k] = 1'b1;
    return delays;
  endfunction

  // Random phases, 40 ps clear of core edges
  function void pick_phases();
    longint distance;
    core_phase_ps = longint'(random_range(int'(period_ps / 10), int'(period_ps * 9 / 10)));
    for (int k = 0; k < 4; k++) begin
      do begin
        lane_phase_ps[k] = longint'(random_range(0, int'(period_ps) - 1));
        distance = lane_phase_ps[k] - core_phase_ps;
        if (distance < 0)
          distance = -distance;
        if (distance > period_ps / 2)
          distance = period_ps - distance;
      end while (distance < 40);
      lane_drift_target_ps[k] = lane_phase_ps[k];
    end
  endfunction

  // One early lane that needs a frame delay and one late lane that will
  // drift earlier across the core edge, by 10 ps steps that never land on it.
  function void sysref_phases();
    core_phase_ps = longint'(random_range(350, 550)) * period_ps / 1000;
    for (int k = 0; k < 4; k++)
      lane_phase_ps[k] = core_phase_ps + longint'(random_range(60, 420)) * period_ps / 1000;
    lane_phase_ps[special_lane] = core_phase_ps - longint'(random_range(120, 300)) * period_ps / 1000;
    lane_phase_ps[other_lane] = core_phase_ps + 105 + 10 * longint'(random_range(0, 15));
    for (int k = 0; k < 4; k++)
      lane_drift_target_ps[k] = lane_phase_ps[k];
  endfunction

  // Set-up before the clocks start
  function void configure();
    if (!$value$plusargs("draws=%d", draws))
      draws = 600;
    case (test_name)
      "sysref":
        sysref_phases();
      "jitter": begin
        pick_phases();
        lane_phase_ps[special_lane] = core_phase_ps;
        lane_drift_target_ps[special_lane] = core_phase_ps;
        lane_jitter[special_lane] = 1'b1;
        jitter_max_ps = 4;
      end
      "lane_clock": begin
        pick_phases();
        lane_running[special_lane] = 1'b0;
      end
      "solver": begin
        pick_phases();
        signal_half = 0.0;
        noise_rms = 19660.0;
        signal_floor = -56000.0;
      end
      "reset_core", "packet": begin
        pick_phases();
        for (int k = 0; k < 4; k++)
          source_mode[k] = SOURCE_RANDOM;
      end
      "phase": begin
        pick_phases();
        for (int k = 0; k < 4; k++) begin
          source_mode[k] = SOURCE_RANDOM;
          latency_check[k] = 1'b0;
          frame_check[k] = 1'b0;
        end
      end
      default:
        pick_phases();
    endcase
    case (test_name)
      "workload": watchdog_cycles = 25000;
      "solver": watchdog_cycles = 70000;
      "sweeps": watchdog_cycles = 60000;
      "freeze": watchdog_cycles = 45000;
      "statistics": watchdog_cycles = 30000;
      "phase": watchdog_cycles = longint'(draws) * 400 + 4000;
      default: watchdog_cycles = 20000;
    endcase
  endfunction

  // rst_n changes between edges n and n + 1 and leaves the synchronizer at
  // edge n + RESET_STAGES. The stream outputs are gated by the synchronized
  // reset from then on, and the registers take it one edge later.
  task release_reset();
    next_cycle();
    reset_level = 1'b1;
    reset_end_edge = core_edges + RESET_STAGES;
    reset_low_last = core_edges + RESET_STAGES - 1;
    zero_word_last = core_edges + RESET_STAGES;
  endtask

  function void reset_falls(longint n);
    ready_skip_first = n;
    ready_skip_last = n + RESET_STAGES;
    reset_low_first = n + RESET_STAGES + 1;
    reset_low_last = FAR;
    zero_word_first = n + RESET_STAGES + 1;
    zero_word_last = FAR;
    response_flush_edge = n + RESET_STAGES + 1;
  endfunction

  task assert_reset();
    longint n;
    next_cycle();
    reset_level = 1'b0;
    n = core_edges;
    reset_falls(n);
    for (int k = 0; k < 4; k++)
      drop_allowed[k] = 1'b1;
    wait_edge(n + RESET_STAGES + 1);
    framed_expected = 1'b0;
    reset_versions();
    control_model = 5'h0f;
    frame_pending = 4'h0;
    solver_model = 32'h0000_7550;
    for (int k = 0; k < 4; k++)
      applied_frame[k] = 0;
  endtask

  task pulse_sysref();
    next_cycle();
    sysref_level = 1'b1;
    framed_expected = 1'b1;
    if (!control_model[4])
      for (int k = 0; k < 4; k++)
        applied_frame[k] = int'(frame_pending[k]);
    cycles(3);
    next_cycle();
    sysref_level = 1'b0;
  endtask

  task wait_locked(logic [3:0] lanes, int limit);
    longint stop;
    bit all;
    stop = core_edges + limit;
    do begin
      next_cycle();
      all = 1'b1;
      for (int k = 0; k < 4; k++)
        if (lanes[k] && lane_state[k] != LANE_LOCKED)
          all = 1'b0;
    end while (!all && core_edges < stop);
    if (!all)
      fail($sformatf("lanes %4b not aligned within %0d cycles", lanes, limit));
  endtask

  // Reset and first SYSREF
  task start_block(logic [3:0] frame, logic [3:0] lanes);
    cycles(6);
    release_reset();
    cycles(3);
    host_write(ADDRESS_FRAME, {28'd0, frame});
    cycles(16);
    pulse_sysref();
    wait_locked(lanes, 200);
  endtask

  task read_status(output logic [31:0] status);
    host_read(ADDRESS_STATUS, status);
  endtask

  task check_status(logic [3:0] good, logic [3:0] aligned);
    logic [31:0] status;
    read_status(status);
    expect_equal("STATUS lane good", status[3:0], good);
    expect_equal("STATUS lane aligned", status[7:4], aligned);
    expect_equal("STATUS framed", status[8], 1);
    expect_equal("STATUS applied frame delays", status[23:20],
                 {applied_frame[3][0], applied_frame[2][0], applied_frame[1][0], applied_frame[0][0]});
  endtask

  task check_sticky(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] sticky;
    host_read(ADDRESS_STICKY, sticky);
    if ((sticky & mask) != value)
      fail($sformatf("STICKY %08h, %s: expected %08h under mask %08h", sticky, what, value, mask));
  endtask

  task clear_sticky();
    host_write(ADDRESS_STICKY, 32'hffff_ffff);
  endtask

  task read_interval(int lane, output int number);
    logic [31:0] value;
    host_read(16'(ADDRESS_INTERVAL + lane), value);
    number = int'(value[15:0]);
  endtask

  task read_coefficients(int lane, output coefficients_t set);
    logic [31:0] value;
    for (int k = 0; k < 16; k++) begin
      host_read(w1_address(lane, k), value);
      set.w1[k] = value[19:0];
      if (value[31:20] != {12{value[19]}})
        fail($sformatf("lane %0d W1[%0d] reads %08h, not sign-extended", lane, k, value));
    end
    host_read(g2_address(lane), value);
    set.g2 = value[15:0];
    if (value[31:16] != 0)
      fail($sformatf("lane %0d G2 reads %08h", lane, value));
    host_read(k3_address(lane), value);
    set.k3 = value[15:0];
    if (value[31:16] != {16{value[15]}})
      fail($sformatf("lane %0d K3 reads %08h, not sign-extended", lane, value));
  endtask

  function void compare_coefficients(int lane, coefficients_t got, coefficients_t expected, string what);
    string differences;
    int count;
    differences = "";
    count = 0;
    for (int k = 0; k < 16; k++)
      if (got.w1[k] != expected.w1[k]) begin
        count++;
        differences = {differences, $sformatf(" W1[%0d] %0d/%0d", k, $signed(got.w1[k]), $signed(expected.w1[k]))};
      end
    if (got.g2 != expected.g2) begin
      count++;
      differences = {differences, $sformatf(" G2 %0d/%0d", got.g2, expected.g2)};
    end
    if (got.k3 != expected.k3) begin
      count++;
      differences = {differences, $sformatf(" K3 %0d/%0d", $signed(got.k3), $signed(expected.k3))};
    end
    if (count > 0)
      fail($sformatf("%s: %0d coefficients of lane %0d differ (read/expected):%s", what, count, lane, differences));
  endfunction

  // Statistics helpers

  function void moments_of(logic [17:0] code, output logic [63:0] fields [4]);
    logic [63:0] all [256];
    int bin;
    foreach (all[i])
      all[i] = 0;
    achillea_lin_reference::accumulate(all, code);
    bin = achillea_lin_reference::bin_of(code);
    for (int f = 0; f < 4; f++)
      fields[f] = all[4 * bin + f];
  endfunction

  // Bin check against a code
  function void expect_bin(int k, logic [17:0] code, longint count, string what);
    logic [63:0] unit [4];
    logic [63:0] expected;
    int bin;
    moments_of(code, unit);
    bin = achillea_lin_reference::bin_of(code);
    for (int f = 0; f < 3; f++) begin
      expected = 64'(longint'(unit[f]) * count);
      if (readback_fields[4 * bin + f] != expected)
        fail($sformatf("%s: lane %0d bin %0d field %0d is %0d, expected %0d (%0d samples of %05h)", what, k, bin, f,
                       $signed(readback_fields[4 * bin + f]), $signed(expected), count, code));
    end
    expected = {24'(count), 40'(longint'($signed(unit[3][39:0])) * count)};
    if (readback_fields[4 * bin + 3] != expected)
      fail($sformatf("%s: lane %0d bin %0d field 3 is %016h, expected %016h (%0d samples of %05h)", what, k, bin,
                     readback_fields[4 * bin + 3], expected, count, code));
  endfunction

  function longint bin_count(int bin);
    return longint'(readback_fields[4 * bin + 3][63:40]);
  endfunction

  function void expect_empty_except(int k, int bin_a, int bin_b, string what);
    for (int b = 0; b < 64; b++)
      if (b != bin_a && b != bin_b)
        for (int f = 0; f < 4; f++)
          if (readback_fields[4 * b + f] != 0) begin
            fail($sformatf("%s: lane %0d bin %0d field %0d is %016h, expected an empty bin", what, k, b, f,
                           readback_fields[4 * b + f]));
            return;
          end
  endfunction

  // Random code in a bin
  function logic [17:0] code_in_bin(int bin);
    return {6'(bin), 2'(random_range(0, 3)), 10'(random64())};
  endfunction

  // Accumulated samples between edges
  function longint taken_between(int k, longint first, longint last);
    longint count;
    count = 0;
    for (longint n = first; n <= last; n++)
      if (((n - rotation[k]) % 4 + 4) % 4 == 0)
        count = count + 1;
    return count;
  endfunction

  // Bin sums within bin ranges
  function void check_bins_plausible(int k, string what);
    longint n, s1, s2, cross_sum, low, high;
    int step;
    step = 1 << (14 - achillea_lin_reference::residue_width);
    for (int b = 0; b < 64; b++) begin
      n = bin_count(b);
      s1 = longint'($signed(readback_fields[4 * b + 3][39:0]));
      s2 = longint'(readback_fields[4 * b + 1]);
      cross_sum = longint'($signed(readback_fields[4 * b + 2]));
      low = longint'((-8192 + 4096 * (b % 4)) / step);
      high = low + 4096 / step - 1;
      if (n == 0) begin
        for (int f = 0; f < 4; f++)
          if (readback_fields[4 * b + f] != 0)
            fail($sformatf("%s: lane %0d bin %0d has no samples but field %0d is %016h", what, k, b, f,
                           readback_fields[4 * b + f]));
        continue;
      end
      if (s1 < n * low || s1 > n * high)
        fail($sformatf("%s: lane %0d bin %0d sum of rr %0d outside %0d samples of [%0d, %0d]", what, k, b, s1, n,
                       low, high));
      if (s2 < 0 || s2 > n * (8192 / step) * (8192 / step))
        fail($sformatf("%s: lane %0d bin %0d sum of q %0d out of range", what, k, b, s2));
      if ((s1 >= 0 && (cross_sum < 4 * (b % 4) * s1 || cross_sum > (4 * (b % 4) + 3) * s1))
          || (s1 < 0 && (cross_sum > 4 * (b % 4) * s1 || cross_sum < (4 * (b % 4) + 3) * s1)))
        fail($sformatf("%s: lane %0d bin %0d sum of rr*c2 %0d does not fit sum of rr %0d", what, k, b, cross_sum, s1));
    end
  endfunction

  function longint total_count();
    longint total;
    total = 0;
    for (int b = 0; b < 64; b++)
      total = total + bin_count(b);
    return total;
  endfunction

  // Register-file clocks

  // The rotation slot counts from the edge after reset_end_edge. A lane's
  // files are read at edge 1 of its read-modify-write and written at edge 4,
  // so the write edge is one that no read port ever uses.
  function int port_phase(int lane, int port);
    return (lane + (port == READ_PORT ? 2 : 1)) % 4;
  endfunction

  function int rotation_phase(longint n);
    return int'(((n - reset_end_edge) % 4 + 4) % 4);
  endfunction

  function bit clocks_judged(longint n);
    return register_clocks && reset_end_edge != FAR && n > reset_end_edge
           && !(n >= ready_skip_first && n <= reset_low_last + 1);
  endfunction

  // Interval boundaries of the lane clear its samples in flight
  function bit near_boundary(int lane, longint n);
    longint offset;
    offset = ((n - reset_end_edge - longint'(lane) * 4096) % 16384 + 16384) % 16384;
    return offset <= BOUNDARY_SLACK || offset >= 16384 - BOUNDARY_SLACK;
  endfunction

  // Rising edge of a register file's gated read or write clock
  function void register_clock(int lane, int field, int port);
    longint n;
    int phase;
    n = core_edges;
    register_pulses[lane][field][port] = register_pulses[lane][field][port] + 1;
    register_last_pulse[lane][field][port] = n;
    if (!clocks_judged(n))
      return;
    phase = rotation_phase(n);
    if (port == WRITE_PORT && phase != port_phase(lane, WRITE_PORT))
      repeated_fail(CLOCK_SOURCE, $sformatf("lane %0d field %0d write clock pulses at edge %0d, off its write edge",
                                            lane, field, n));
    else if (port == READ_PORT && phase == port_phase(lane, WRITE_PORT))
      repeated_fail(CLOCK_SOURCE, $sformatf("lane %0d field %0d read clock pulses at edge %0d, the lane's write edge",
                                            lane, field, n));
    else if (port == READ_PORT && register_clocks_exact && n >= window_first && n <= window_last
             && phase != port_phase(lane, READ_PORT))
      repeated_fail(CLOCK_SOURCE, $sformatf("lane %0d field %0d read clock pulses at edge %0d, off its read edge",
                                            lane, field, n));
  endfunction

  // Under a steady workload every read and write edge of a lane clocks all
  // four of its files.
  function void check_register_clocks(longint n);
    if (!register_clocks_exact || !clocks_judged(n) || n < window_first || n > window_last)
      return;
    for (int lane = 0; lane < 4; lane++)
      for (int port = 0; port < 2; port++)
        if (rotation_phase(n) == port_phase(lane, port) && !near_boundary(lane, n))
          for (int field = 0; field < 4; field++)
            if (register_last_pulse[lane][field][port] != n)
              repeated_fail(CLOCK_SOURCE, $sformatf("lane %0d field %0d %s clock does not pulse at edge %0d", lane,
                                                    field, port == READ_PORT ? "read" : "write", n));
  endfunction

  function void report_register_clocks();
    int silent;
    if (!register_clocks)
      return;
    silent = 0;
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d register-file clock pulses, read/write by field: %0d/%0d %0d/%0d %0d/%0d %0d/%0d", lane,
                     register_pulses[lane][0][READ_PORT], register_pulses[lane][0][WRITE_PORT],
                     register_pulses[lane][1][READ_PORT], register_pulses[lane][1][WRITE_PORT],
                     register_pulses[lane][2][READ_PORT], register_pulses[lane][2][WRITE_PORT],
                     register_pulses[lane][3][READ_PORT], register_pulses[lane][3][WRITE_PORT]));
      for (int field = 0; field < 4; field++)
        for (int port = 0; port < 2; port++)
          if (register_pulses[lane][field][port] == 0)
            silent++;
    end
    if (silent == 32)
      fail("register-file clock check asked for, but no probe reported a clock pulse");
    else if (silent > 0 && register_clocks_exact)
      fail($sformatf("%0d of the 32 register-file clock pins never pulsed under the workload", silent));
  endfunction

  // Runs

  task test_workload();
    logic [31:0] status;
    int number;
    start_block(frame_delays_for_phases(4'b0000), 4'b1111);
    check_status(4'hf, 4'hf);

    register_clocks_exact = 1'b1;
    window_first = core_edges + 16;
    window_last = window_first + 16000 - 1;
    while (core_edges < window_last) begin
      cycles(1500);
      read_status(status);
      read_interval(random_range(0, 3), number);
    end
    wait_edge(window_last + 2);

    $display("FIGURE samples_per_cycle %0.3f", real'(window_samples) / real'(window_cycles));
    if (window_samples != 4 * window_cycles)
      fail($sformatf("%0d samples in %0d cycles", window_samples, window_cycles));
    check_sticky(32'h0000_0fff, 0, "no drift, slip or drop");
  endtask

  task test_reset_core();
    logic [31:0] value;
    logic [3:0] frame;
    int id;
    longint released;
    frame = frame_delays_for_phases(4'b0000);
    start_block(frame, 4'b1111);
    cycles(200);

    host_write(g2_address(2), 32'd15000);
    host_write(w1_address(1, 9), 32'hfffe_1234);
    cycles(100);

    // Reset during a readback
    out_backpressure_percent = 50;
    void'(post_readback(1));
    while (response_position < 100)
      next_cycle();
    assert_reset();
    out_backpressure_percent = 0;

    // This write is offered during reset and must go in at the first edge after it.
    id = post_write(ADDRESS_FRAME, {28'd0, frame}, 0);
    cycles(12);
    release_reset();
    released = reset_end_edge;
    wait_taken(id);
    if (request_started.exists(id) && request_taken_edge[id] != released + 2)
      fail($sformatf("write data offered from reset taken at edge %0d, expected %0d", request_taken_edge[id],
                     released + 2));
    host_read(ADDRESS_FRAME, value);
    expect_equal("FRAME written right after reset", value, {28'd0, frame});
    host_read(g2_address(2), value);
    expect_equal("lane 2 G2 after reset", value, 32'h0000_4000);
    host_read(w1_address(1, 9), value);
    expect_equal("lane 1 W1[9] after reset", value, 32'((2 * 9 - 15) * 4096));
    host_read(ADDRESS_STATUS, value);
    expect_equal("STATUS framed before SYSREF", value[8], 0);

    cycles(20);
    for (int k = 0; k < 4; k++)
      drop_allowed[k] = 1'b0;
    pulse_sysref();
    wait_locked(4'b1111, 200);
    check_status(4'hf, 4'hf);
    cycles(300);
  endtask

  task test_reset_lane();
    start_block(frame_delays_for_phases(4'b0000), 4'b1111);
    cycles(50);
    clear_sticky();

    foreach (order[i]) begin
      int k;
      k = order[i];
      drop_allowed[k] = 1'b1;
      next_cycle();
      valid_level[k] = 1'b0;
      cycles(16);
      if (lane_state[k] != LANE_OFF)
        fail($sformatf("lane %0d still carries samples 16 cycles after its clock-valid fell", k));
      next_cycle();
      valid_level[k] = 1'b1;
      wait_locked(4'b0001 << k, 60);
      drop_allowed[k] = 1'b0;
      cycles(random_range(20, 60));
    end
    check_sticky(32'h0000_0fff, 32'h0000_0f00, "drop on every lane, no drift or slip");
    clear_sticky();
    check_sticky(32'h0000_0fff, 0, "cleared");

    // A clock-valid glitch that one lane edge sees and no core edge does
    // resets the lane alone. Its pointer restarts from zero two edges later,
    // and the glitch is placed where that leaves a read distance of seven.
    // The first write after the reset lands in slot zero, which the core may
    // read once more before it sees the jump, so the last sample ahead of the
    // drop is not checked.
    foreach (order[i]) begin
      int k;
      longint first, glitch, last;
      k = order[i];
      first = valid_rise_capture[k] + 2;
      last = lane_edges[k] - 1;
      glitch = last + 4;
      while ((glitch + 2 - first - (lane_latency[k] - (LATENCY - 2))) % 8 != 0)
        glitch++;
      note($sformatf("lane %0d sees a clock-valid glitch at its edge %0d", k, glitch));
      valid_pulse_delay_ps[k] = lane_edge_ps(k, capture_frame[k][int'(last % RING)] + glitch - last) - 20
                                - edge_ps(core_edges) - drive_offset_ps;
      valid_pulse_length_ps[k] = 40;
      while (lane_edges[k] <= glitch + 2)
        next_cycle();
      drop_edge[k] = jump_drop_edge(k, glitch + 2);
      drop_loose[k] = drop_edge[k] - 1;
      expect_return(k, "drop after a clock-valid glitch at one lane edge");
    end

    // Short clock-valid pulse
    begin
      int k;
      k = special_lane;
      drop_allowed[k] = 1'b1;
      next_cycle();
      valid_pulse_delay_ps[k] = longint'(random_range(0, int'(period_ps) / 2));
      valid_pulse_length_ps[k] = period_ps * 13 / 10;
      cycles(20);
      wait_locked(4'b0001 << k, 60);
      drop_allowed[k] = 1'b0;
      check_sticky(32'h0000_0f00, 32'h0000_0100 << k, "drop from a short clock-valid pulse");
    end
    cycles(100);
  endtask

  // A capture shows in seen two edges after it, and the read of a cycle in
  // which the lane is dropped comes out as zero LATENCY - 3 edges later.
  function longint jump_drop_edge(int k, longint first);
    return capture_core[k][int'(first % RING)] + LATENCY - 1;
  endfunction

  // Lane k's pointer stands still after its capture number last, so its read
  // distance runs out, or three still cycles pass, whichever comes first.
  function longint still_drop_edge(int k, longint last);
    longint distance;
    distance = lane_latency[k] - (LATENCY - 2);
    if (distance > 3)
      distance = 3;
    return capture_core[k][int'(last % RING)] + distance + LATENCY - 1;
  endfunction

  task stop_lane(int k);
    next_cycle();
    lane_running[k] = 1'b0;
    cycles(3);
    drop_edge[k] = still_drop_edge(k, lane_edges[k] - 1);
  endtask

  task expect_return(int k, string what);
    wait_edge(drop_edge[k] + 2);
    drop_edge[k] = FAR;
    drop_loose[k] = FAR;
    lane_running[k] = 1'b1;
    latency_check[k] = 1'b1;
    frame_check[k] = 1'b1;
    wait_locked(4'b0001 << k, 80);
    check_sticky(32'h0000_0fff, 32'h0000_0100 << k, what);
    clear_sticky();
  endtask

  task test_lane_clock();
    int absent, id;
    logic [31:0] status;
    logic [3:0] running, halted;
    absent = special_lane;
    running = ~(4'b0001 << absent);

    // Lanes settle before the first SYSREF
    cycles(6);
    release_reset();
    cycles(3);
    host_write(ADDRESS_FRAME, {28'd0, frame_delays_for_phases(4'b0000)});
    cycles(30);
    read_status(status);
    expect_equal("STATUS good before SYSREF", status[3:0], running);
    expect_equal("STATUS aligned before SYSREF", status[7:4], 0);
    clear_sticky();

    // Three extra edges restart the expected pointer from seen, and one more
    // leaves seen a step ahead of it. A standing pointer then stays within one
    // step for two cycles, and the standing-pointer rule drops the lane while
    // it is still good.
    for (int i = 1; i < 4; i++) begin
      int k;
      k = order[i];
      note($sformatf("lane %0d stops before SYSREF a step ahead of its expected pointer", k));
      lane_burst[k] = 3;
      cycles(14);
      lane_burst[k] = 1;
      cycles(4);
      lane_running[k] = 1'b0;
      cycles(12);
      read_status(status);
      expect_equal("STATUS good after a lane clock stopped", status[3:0], running & ~(4'b0001 << k));
      check_sticky(32'h0000_0fff, 32'h0000_0100 << k, "drop of a good lane before SYSREF");
      clear_sticky();
      lane_running[k] = 1'b1;
      cycles(30);
    end

    note($sformatf("SYSREF with the clocks of lanes %0d and %0d stopped", order[2], order[3]));
    halted = (4'b0001 << order[2]) | (4'b0001 << order[3]);
    lane_running[order[2]] = 1'b0;
    lane_running[order[3]] = 1'b0;
    cycles(12);
    read_status(status);
    expect_equal("STATUS good after two lane clocks stopped", status[3:0], running & ~halted);
    pulse_sysref();
    wait_locked(running & ~halted, 200);
    cycles(20);
    read_status(status);
    expect_equal("STATUS good with two lane clocks stopped", status[3:0], running & ~halted);
    expect_equal("STATUS aligned with two lane clocks stopped", status[7:4], running & ~halted);
    lane_running[order[2]] = 1'b1;
    lane_running[order[3]] = 1'b1;
    wait_locked(running, 80);
    cycles(150);
    read_status(status);
    expect_equal("STATUS good of the lane without clock", status[absent], 0);
    expect_equal("STATUS aligned of the lane without clock", status[4 + absent], 0);
    expect_equal("STATUS aligned of the other lanes", status[7:4], running);

    lane_running[absent] = 1'b1;
    wait_locked(4'hf, 80);
    cycles(100);
    clear_sticky();

    foreach (order[i]) begin
      int k;
      k = order[i];
      note($sformatf("lane %0d clock stops", k));
      stop_lane(k);
      expect_return(k, "drop of a stopped lane");

      note($sformatf("lane %0d takes three extra edges in one core cycle", k));
      lane_burst[k] = 3;
      cycles(3);
      drop_edge[k] = jump_drop_edge(k, burst_capture[k]);
      expect_return(k, "drop on a read distance above four");

      // Two missing edges leave a read distance of zero without a frame delay,
      // three with one.
      note($sformatf("lane %0d misses %0d edges", k, 2 + applied_frame[k]));
      lane_skips[k] = 2 + applied_frame[k];
      pause_capture[k] = -1;
      cycles(5);
      drop_edge[k] = still_drop_edge(k, pause_capture[k]);
      expect_return(k, "drop on a read distance of zero");

      note($sformatf("lane %0d runs at a read distance of four, then its clock stops", k));
      latency_check[k] = 1'b0;
      frame_check[k] = 1'b0;
      lane_burst[k] = 2 - applied_frame[k];
      cycles(30);
      expect_equal($sformatf("lane %0d latency at a read distance of four", k), lane_latency[k], LATENCY + 2);
      check_sticky(32'h0000_0fff, 0, "read distance of four");
      stop_lane(k);
      expect_return(k, "drop of a lane stopped at a read distance of four");

      // The count of steady cycles restarts at every jump, so nothing comes
      // out until well after the zero of a drop at the last one.
      note($sformatf("lane %0d pointer jumps every four cycles", k));
      silent_last[k] = FAR;
      lane_burst[k] = 3;
      cycles(3);
      drop_edge[k] = jump_drop_edge(k, burst_capture[k]);
      for (int b = 0; b < 8; b++) begin
        if (b == 4)
          id = post_read(ADDRESS_STATUS, 1'b0, 0, 0);
        lane_burst[k] = 3;
        cycles(4);
      end
      silent_last[k] = jump_drop_edge(k, burst_capture[k]) + 5;
      wait_response(id);
      expect_equal($sformatf("STATUS good and aligned of lane %0d while its pointer jumps", k),
                   {response_value[id][4 + k], response_value[id][k]}, 0);
      expect_return(k, "drop on an unsteady pointer");
      silent_last[k] = -1;
    end
    check_status(4'hf, 4'hf);
    cycles(100);
  endtask

  task test_sysref();
    int early, drifting;
    logic [3:0] frame;
    logic [31:0] status;

    early = special_lane;
    drifting = other_lane;
    frame = 4'b0001 << early;

    frame_check[early] = 1'b0;
    start_block(4'b0000, 4'b1111);
    cycles(100);

    note("SYSREF with unchanged phases");
    pulse_sysref();
    cycles(100);
    check_sticky(32'h0000_0fff, 0, "SYSREF with unchanged phases");
    check_status(4'hf, 4'hf);

    note($sformatf("frame delay 1 on lane %0d", early));
    host_write(ADDRESS_FRAME, {28'd0, frame});
    shift_allowed[early] = 1'b1;
    pulse_sysref();
    cycles(40);
    shift_allowed[early] = 1'b0;
    frame_check[early] = 1'b1;
    expect_equal($sformatf("lane %0d latency after frame delay 1", early), lane_latency[early], LATENCY + 1);
    cycles(100);
    check_sticky(32'h0000_0fff, 0, "SYSREF applying a frame delay");
    check_status(4'hf, 4'hf);

    note($sformatf("lane %0d drifts across a core edge", drifting));
    latency_check[drifting] = 1'b0;
    lane_drift_step_ps[drifting] = 10;
    lane_drift_target_ps[drifting] = lane_phase_ps[drifting] - (lane_phase_ps[drifting] - core_phase_ps) - 95;
    while (lane_phase_ps[drifting] != lane_drift_target_ps[drifting])
      cycles(1);
    cycles(40);
    pulse_sysref();
    cycles(60);
    check_sticky(32'h0000_0fff, 32'h0000_0001 << drifting, "SYSREF after a drift");
    clear_sticky();
    check_sticky(32'h0000_0fff, 0, "drift bit cleared");

    note("check-only SYSREF");
    host_write(ADDRESS_CONTROL, {27'd0, 1'b1, 4'hf});
    host_write(ADDRESS_FRAME, {28'd0, frame | (4'b0001 << order[2])});
    pulse_sysref();
    cycles(60);
    check_sticky(32'h0000_0fff, 32'h0000_0001 << drifting, "check-only SYSREF");
    check_status(4'hf, 4'hf);
    clear_sticky();

    // A second crossing in the same direction is a slip.
    note($sformatf("lane %0d drifts across the next core edge", drifting));
    lane_drift_target_ps[drifting] = lane_phase_ps[drifting] - period_ps;
    while (lane_phase_ps[drifting] != lane_drift_target_ps[drifting])
      cycles(1);
    cycles(40);
    pulse_sysref();
    cycles(60);
    check_sticky(32'h0000_0fff, 32'h0000_0010 << drifting, "check-only SYSREF after two crossings");
    clear_sticky();

    host_write(ADDRESS_CONTROL, 32'h0000_000f);
    host_write(ADDRESS_FRAME, {28'd0, frame});
    shift_allowed[drifting] = 1'b1;
    frame_check[drifting] = 1'b0;
    latency_check[drifting] = 1'b1;
    pulse_sysref();
    cycles(40);
    shift_allowed[drifting] = 1'b0;
    expect_equal($sformatf("lane %0d latency after realignment", drifting), lane_latency[drifting], LATENCY);
    check_sticky(32'h0000_0fff, 32'h0000_0010 << drifting, "realigning SYSREF");
    read_status(status);
    expect_equal("drifted lane aligned after realignment", status[4 + drifting], 1);
    cycles(100);
  endtask

  task test_jitter();
    int k;
    logic [31:0] status;
    k = special_lane;
    latency_check[k] = 1'b0;
    frame_check[k] = 1'b0;
    note($sformatf("lane %0d sits on the core edge with up to %0d ps of jitter", k, jitter_max_ps));
    start_block(frame_delays_for_phases(4'b0001 << k), 4'b1111);
    cycles(8000);
    check_sticky(32'h0000_0fff, 0, "no drop under jitter");
    check_status(4'hf, 4'hf);
  endtask

  // Readback of all lanes
  task read_all_lanes();
    logic [31:0] header;
    for (int k = 0; k < 4; k++) begin
      host_readback(k, header);
      foreach (readback_fields[i])
        lane_fields[k][i] = readback_fields[i];
    end
  endtask

  function void select_lane(int k);
    foreach (readback_fields[i])
      readback_fields[i] = lane_fields[k][i];
  endfunction

  task test_statistics();
    logic [17:0] park [4];
    logic [17:0] dc [4];
    logic [3:0][17:0] pattern;
    longint first, w, last_sample [4];
    int bin, numbers [4], after, fits, offset [12], count [12], filled;
    logic [31:0] header;

    start_block(frame_delays_for_phases(4'b0000), 4'b1111);

    // Interval of 2^20 slots
    host_write(ADDRESS_SOLVER, 32'h0000_1118);
    host_write(ADDRESS_CONTROL, 32'h0000_0000);
    for (int k = 0; k < 4; k++) begin
      park[k] = code_in_bin(41);
      source_constant[k] = park[k];
      source_mode[k] = SOURCE_CONSTANT;
    end
    cycles(20);

    note("rotation phase of each lane");
    for (int k = 0; k < 4; k++)
      read_interval(k, numbers[k]);
    host_write(ADDRESS_CLEAR, 32'h0000_000f);
    for (int k = 0; k < 4; k++) begin
      read_interval(k, after);
      expect_equal($sformatf("lane %0d interval number after CLEAR", k), after, (numbers[k] + 1) % 65536);
    end
    first = core_edges + 40;
    for (int j = 0; j < 4; j++)
      pattern[j] = code_in_bin(32 + j);
    for (int k = 0; k < 4; k++)
      add_window(k, first, first + 63, pattern);
    wait_edge(first + 90);
    read_all_lanes();
    for (int k = 0; k < 4; k++) begin
      select_lane(k);
      rotation[k] = -1;
      for (int j = 0; j < 4; j++)
        if (bin_count(32 + j) != 0) begin
          if (rotation[k] >= 0)
            fail($sformatf("lane %0d accumulates more than every fourth sample", k));
          rotation[k] = j;
          expect_bin(k, pattern[j], 16, "one sample in four");
        end
      if (rotation[k] < 0) begin
        fail($sformatf("lane %0d accumulated none of its pattern", k));
        rotation[k] = k;
      end
      expect_bin(k, park[k], bin_count(41), "parked samples");
      expect_empty_except(k, 32 + rotation[k], 41, "rotation");
    end
    for (int k = 1; k < 4; k++)
      if (rotation[k] != (rotation[0] + k) % 4)
        fail($sformatf("lane %0d is taken at DDC edges %0d modulo 4, lane 0 at %0d", k, rotation[k], rotation[0]));
    note($sformatf("lanes are accumulated at DDC edges %0d, %0d, %0d, %0d modulo 4",
                   rotation[0], rotation[1], rotation[2], rotation[3]));

    note("DC into one bin");
    host_write(ADDRESS_CLEAR, 32'h0000_000f);
    bin = random_range(4, 63);
    if (bin == 41)
      bin = 40;
    for (int k = 0; k < 4; k++) begin
      dc[k] = code_in_bin(k < 2 ? bin : random_range(0, 39));
      first = core_edges + 40;
      add_constant_window(k, first, first + 99, dc[k]);
    end
    cycles(150);
    read_all_lanes();
    for (int k = 0; k < 4; k++) begin
      select_lane(k);
      expect_bin(k, dc[k], 25, "DC");
      expect_bin(k, park[k], bin_count(41), "parked samples");
      expect_empty_except(k, achillea_lin_reference::bin_of(dc[k]), 41, "DC");
    end

    note("CLEAR racing a sample in flight");
    filled = 0;
    for (int base = -8; base <= 0; base += 4) begin
      host_write(ADDRESS_CLEAR, 32'h0000_000f);
      w = core_edges + 60;
      for (int k = 0; k < 4; k++) begin
        dc[k] = code_in_bin(random_range(4, 39));
        last_sample[k] = w - base;
        while (((last_sample[k] - rotation[k]) % 4 + 4) % 4 != 0)
          last_sample[k] = last_sample[k] - 1;
        add_constant_window(k, last_sample[k] - 11, last_sample[k], dc[k]);
      end
      begin
        int id;
        id = post_write(ADDRESS_CLEAR, 32'h0000_000f, w);
        wait_taken(id);
        if (request_taken_edge[id] != w)
          fail($sformatf("CLEAR taken at edge %0d, planned for %0d", request_taken_edge[id], w));
      end
      cycles(20);
      read_all_lanes();
      for (int k = 0; k < 4; k++) begin
        select_lane(k);
        offset[filled] = int'(w - last_sample[k]);
        count[filled] = int'(bin_count(achillea_lin_reference::bin_of(dc[k])));
        expect_bin(k, dc[k], count[filled], "CLEAR race");
        expect_bin(k, park[k], bin_count(41), "parked samples");
        expect_empty_except(k, achillea_lin_reference::bin_of(dc[k]), 41, "CLEAR race");
        filled++;
      end
    end

    // The bin keeps exactly the samples whose read followed the clear
    fits = -100;
    for (int shift = -24; shift <= 24 && fits == -100; shift++) begin
      bit all;
      all = 1'b1;
      for (int i = 0; i < 12; i++) begin
        int expected;
        expected = 0;
        for (int j = 0; j < 3; j++)
          if (offset[i] + 4 * j + shift < 0)
            expected++;
        if (expected != count[i])
          all = 1'b0;
      end
      if (all)
        fits = shift;
    end
    for (int i = 0; i < 12; i++)
      note($sformatf("CLEAR %0d cycles after the last sample leaves %0d samples", offset[i], count[i]));
    if (fits == -100)
      fail("CLEAR race results follow no single clear edge");

    note("readback of bins under accumulation");
    host_write(ADDRESS_CLEAR, 32'h0000_000f);
    first = core_edges + 40;
    for (int k = 0; k < 4; k++) begin
      bin = random_range(4, 62);
      dc[k] = code_in_bin(bin < 41 ? bin : bin + 1);
      add_constant_window(k, first, first + 6000, dc[k]);
    end
    wait_edge(first + 100);
    out_backpressure_percent = 30;
    for (int k = 0; k < 4; k++) begin
      longint start, low, high, n;
      start = core_edges;
      host_readback(k, header);
      bin = achillea_lin_reference::bin_of(dc[k]);
      n = bin_count(bin);
      low = taken_between(k, first, start - 4);
      high = taken_between(k, first, readback_field_edge[4 * bin + 3] + 4);
      if (n < low || n > high)
        fail($sformatf("lane %0d bin %0d holds %0d samples, expected %0d to %0d", k, bin, n, low, high));
      expect_bin(k, dc[k], n, "readback under accumulation");
    end
    out_backpressure_percent = 0;
  endtask

  // Solver run

  function int interval_log2();
    return 12 + (solver_model[3:0] > 8 ? 8 : int'(solver_model[3:0]));
  endfunction

  function coefficients_t expected_sweep(int k, coefficients_t current);
    return achillea_lin_reference::sweep(readback_fields, current, interval_log2(), int'(solver_model[6:4]),
                                         int'(solver_model[10:8]), int'(solver_model[14:12]));
  endfunction

  function longint boundary(int k, int number);
    return reset_end_edge + longint'(k) * 4096 + longint'(number) * 16384;
  endfunction

  // Sweeps awaiting commit
  int pending_lane [$];
  int pending_number [$];
  int pending_version [$];

  task verify_coefficients(int k, string what);
    coefficients_t got;
    read_coefficients(k, got);
    if (got != latest_coefficients(k)) begin
      compare_coefficients(k, got, latest_coefficients(k), what);
      note($sformatf("lane %0d continues with the coefficients read back", k));
      void'(add_version(k, got, core_edges, core_edges));
    end
  endtask

  // Interval numbers are polled until every pending sweep has committed,
  // or until the bench must turn to the next boundary.
  task settle_sweeps(longint stop_edge);
    int number;
    bit moved;
    while (pending_lane.size() > 0 && core_edges < stop_edge) begin
      moved = 1'b0;
      for (int i = pending_lane.size() - 1; i >= 0; i--) begin
        read_interval(pending_lane[i], number);
        if (number != pending_number[i]) begin
          expect_equal($sformatf("lane %0d interval number after its sweep", pending_lane[i]), number,
                       (pending_number[i] + 1) % 65536);
          set_deadline(pending_lane[i], pending_version[i], core_edges + 30);
          verify_coefficients(pending_lane[i], $sformatf("sweep of lane %0d", pending_lane[i]));
          note($sformatf("lane %0d committed G2 %0d, K3 %0d", pending_lane[i], latest_coefficients(pending_lane[i]).g2,
                         $signed(latest_coefficients(pending_lane[i]).k3)));
          pending_lane.delete(i);
          pending_number.delete(i);
          pending_version.delete(i);
          moved = 1'b1;
        end
      end
      if (!moved)
        cycles(40);
    end
  endtask

  // The readback of lane k is held across its boundary, and its data give
  // the expected sweep.
  task held_readback(int k, longint b, longint last_word_until, bit whole_interval, bit go_constant);
    int number, id;
    coefficients_t expected;
    if (core_edges > b - 70)
      fail($sformatf("bench reached the boundary of lane %0d too late for its readback", k));
    wait_edge(b - 60);
    read_interval(k, number);
    out_hold_all = 1'b1;
    out_last_word_hold_until = last_word_until;
    id = post_readback(k);
    wait_edge(b + 40);
    out_hold_all = 1'b0;
    wait_response(id);
    if (go_constant)
      source_mode[k] = SOURCE_CONSTANT;
    expect_equal($sformatf("lane %0d readback interval number", k), readback_header[23:8], number);
    if (whole_interval)
      expect_equal($sformatf("lane %0d samples in a whole interval", k), total_count(), 4096);
    else if (total_count() > 4096 || total_count() < 500)
      fail($sformatf("lane %0d holds %0d samples in its interval", k, total_count()));
    check_bins_plausible(k, "solver interval");
    expected = expected_sweep(k, latest_coefficients(k));
    pending_lane.push_back(k);
    pending_number.push_back(number);
    pending_version.push_back(add_version(k, expected, b, FAR));
  endtask

  // The sweep of lane k is granted after edge start, so STATUS must show it
  // under way until SWEEP_CYCLES later and done soon after.
  task measure_sweep(int k, longint start);
    int id;
    bit busy;
    longint first_poll;
    first_poll = start + SWEEP_CYCLES - 12;
    wait_edge(first_poll);
    do begin
      id = post_read(ADDRESS_STATUS, 1'b0, 0, 0);
      wait_response(id);
      busy = response_value[id][14] && response_value[id][17:16] == 2'(k);
      if (!busy && request_taken_edge[id] < first_poll + 4)
        fail($sformatf("sweep of lane %0d over before edge %0d, less than %0d cycles after its grant", k,
                       request_taken_edge[id], SWEEP_CYCLES - 12));
    end while (busy && core_edges < start + SWEEP_CYCLES + 60);
    if (busy || request_taken_edge[id] > start + SWEEP_CYCLES + 12)
      fail($sformatf("sweep of lane %0d still under way at edge %0d, %0d cycles after its grant", k,
                     request_taken_edge[id], request_taken_edge[id] - start));
  endtask

  task test_solver();
    logic [17:0] still;
    logic [63:0] predicted [256];
    int number1, version1, mu [3];
    logic [31:0] status, header, value;

    mu[0] = random_range(0, 2);
    mu[1] = (mu[0] + random_range(1, 2)) % 3;
    mu[2] = 3 - mu[0] - mu[1];
    start_block(frame_delays_for_phases(4'b0000), 4'b1111);
    host_write(ADDRESS_SOLVER, {17'd0, 3'(mu[2]), 1'b0, 3'(mu[1]), 1'b0, 3'(mu[0]), 4'd0});
    note($sformatf("MU_W %0d, MU_G %0d, MU_3 %0d", mu[0], mu[1], mu[2]));

    // Lane 1 then sees one code with rr = 0, so its next sweep does not depend
    // on how many samples its interval holds.
    still = {4'(random_range(1, 15)),
             14'(8192 + random_range(0, (1 << (14 - achillea_lin_reference::residue_width)) - 1))};
    source_constant[1] = still;
    held_readback(1, boundary(1, 1), 0, 1'b1, 1'b1);
    settle_sweeps(boundary(2, 1) - 100);
    held_readback(2, boundary(2, 1), 0, 1'b1, 1'b0);
    measure_sweep(2, last_response_edge);
    settle_sweeps(boundary(3, 1) - 100);
    held_readback(3, boundary(3, 1), 0, 1'b1, 1'b0);
    settle_sweeps(boundary(0, 2) - 100);
    if (pending_lane.size() > 0)
      fail("first sweeps not committed a quarter interval after the last one");

    foreach (predicted[i])
      predicted[i] = 0;
    for (int i = 0; i < 1000; i++)
      achillea_lin_reference::accumulate(predicted, still);
    foreach (readback_fields[i])
      readback_fields[i] = predicted[i];
    version1 = add_version(1, expected_sweep(1, latest_coefficients(1)), boundary(1, 2), FAR);

    // Lane 0's last response word is held until lane 1's sweep runs, so both
    // lanes want the solver at once.
    note("lane 0 readback held across its boundary and into the sweep of lane 1");
    read_interval(1, number1);
    held_readback(0, boundary(0, 2), boundary(1, 2) + 16, 1'b1, 1'b0);
    read_status(status);
    expect_equal("STATUS sweep under way", status[14], 1);
    expect_equal("STATUS lane being swept", status[17:16], 1);
    expect_equal("STATUS lane 0 sweep request waiting", status[10], 1);

    note("readback of lane 1 during its sweep");
    host_readback(1, header);
    expect_equal("lane 1 readback after its sweep, interval number", header[23:8], (number1 + 1) % 65536);
    expect_bin(1, still, bin_count(achillea_lin_reference::bin_of(still)), "lane 1 new interval");
    expect_empty_except(1, achillea_lin_reference::bin_of(still), -1, "lane 1 new interval");
    set_deadline(1, version1, core_edges + 30);
    verify_coefficients(1, "sweep of lane 1 on a constant input");
    source_mode[1] = SOURCE_BUSY;

    settle_sweeps(boundary(2, 2) - 100);
    held_readback(2, boundary(2, 2), 0, 1'b0, 1'b0);
    settle_sweeps(boundary(3, 2) - 100);
    held_readback(3, boundary(3, 2), 0, 1'b0, 1'b0);
    settle_sweeps(boundary(0, 3) - 100);
    held_readback(0, boundary(0, 3), 0, 1'b0, 1'b0);
    settle_sweeps(boundary(1, 3) - 100);

    // Cancelled commit
    note("host write during the sweep of lane 1");
    clear_sticky();
    if (core_edges > boundary(1, 3) - 70)
      fail("bench reached the boundary of lane 1 too late for its readback");
    wait_edge(boundary(1, 3) - 60);
    read_interval(1, number1);
    out_hold_all = 1'b1;
    begin
      int id;
      id = post_readback(1);
      wait_edge(boundary(1, 3) + 40);
      out_hold_all = 1'b0;
      wait_response(id);
    end
    value = 32'(random_range(-20000, 20000));
    host_write(k3_address(1), value);
    read_status(status);
    expect_equal("STATUS sweep of lane 1 under way during the host write", {status[14], status[17:16]}, {1'b1, 2'd1});
    pending_lane.push_back(1);
    pending_number.push_back(number1);
    pending_version.push_back(-1);
    settle_sweeps(core_edges + 12000);
    if (pending_lane.size() > 0)
      fail("sweeps still pending at the end of the run");
    check_sticky(32'h001e_0000, 32'h0004_0000, "commit of lane 1 cancelled");
    cycles(50);
  endtask

  // Weights, gain and cubic coefficient far from nominal, written well before
  // the boundary of lane k. Round values, on about half the sweeps, leave the
  // low bits of the solver's products zero.
  task write_coefficients(int k);
    int gain, cubic;
    bit round;
    for (int i = 0; i < 16; i++)
      void'(post_write(w1_address(k, i), 32'((2 * i - 15) * 4096 + random_range(-30000, 30000)), 0));
    case (random_range(0, 3))
      0: gain = random_range(56000, 65535);
      1: gain = random_range(1000, 12000);
      default: gain = random_range(12000, 40000);
    endcase
    cubic = random_range(-32768, 32767);
    round = random_range(0, 1);
    if (round) begin
      gain = gain & ~255;
      cubic = cubic & ~1023;
    end
    void'(post_write(g2_address(k), 32'(gain), 0));
    void'(post_write(k3_address(k), 32'(cubic), 0));
    wait_idle();
  endtask

  task sweep_on_pattern(int k, int number, bit whole_interval);
    settle_sweeps(boundary(k, number) - 300);
    write_coefficients(k);
    held_readback(k, boundary(k, number), 0, whole_interval, 1'b0);
    new_pattern(k);
  endtask

  task wait_sweep_of(int k);
    logic [31:0] status;
    longint stop;
    stop = core_edges + 200;
    do
      read_status(status);
    while (!(status[14] && status[17:16] == 2'(k)) && core_edges < stop);
    if (!(status[14] && status[17:16] == 2'(k)))
      fail($sformatf("no sweep of lane %0d under way after its readback", k));
  endtask

  // A readback of lane k waits for the commit of its sweep and returns the
  // new interval.
  task readback_in_sweep(int k);
    logic [31:0] header;
    int number;
    number = pending_number[pending_number.size() - 1];
    wait_sweep_of(k);
    note($sformatf("readback of lane %0d during its sweep", k));
    host_readback(k, header);
    expect_equal($sformatf("lane %0d readback during its sweep, interval number", k), header[23:8],
                 (number + 1) % 65536);
    if (total_count() > 200)
      fail($sformatf("lane %0d readback during its sweep holds %0d samples", k, total_count()));
    check_bins_plausible(k, "readback during a sweep");
    settle_sweeps(core_edges + 200);
  endtask

  // A readback of lane k while another lane is swept runs at once.
  task readback_beside_sweep(int k, int swept);
    logic [31:0] header;
    longint start;
    wait_sweep_of(swept);
    note($sformatf("readback of lane %0d during the sweep of lane %0d", k, swept));
    start = core_edges;
    host_readback(k, header);
    if (core_edges - start > 700)
      fail($sformatf("readback of lane %0d took %0d cycles during the sweep of lane %0d", k, core_edges - start,
                     swept));
    check_bins_plausible(k, "readback during the sweep of another lane");
  endtask

  task test_sweeps();
    start_block(frame_delays_for_phases(4'b0000), 4'b1111);
    host_write(ADDRESS_SOLVER, {17'd0, 3'(random_range(0, 1)), 1'b0, 3'(random_range(0, 1)), 8'd0});
    for (int k = 0; k < 4; k++) begin
      new_pattern(k);
      source_mode[k] = SOURCE_PATTERN;
    end

    sweep_on_pattern(1, 1, 1'b1);
    readback_beside_sweep(0, 1);
    sweep_on_pattern(2, 1, 1'b1);
    sweep_on_pattern(3, 1, 1'b1);
    readback_beside_sweep(2, 3);

    // Lanes 1 and 3 stay out of the next sweeps, which leaves time for the
    // readbacks that wait on a sweep.
    host_write(ADDRESS_CONTROL, 32'h0000_0005);
    sweep_on_pattern(0, 2, 1'b0);
    readback_in_sweep(0);
    sweep_on_pattern(2, 2, 1'b0);
    readback_in_sweep(2);
    if (pending_lane.size() > 0)
      fail("sweeps still pending at the end of the run");
    for (int k = 0; k < 4; k++)
      verify_coefficients(k, "end of the sweeps");
  endtask

  task test_freeze();
    longint released, second;
    int first_number [4], after [4], number;
    logic [31:0] status, header;
    bit seen;

    start_block(frame_delays_for_phases(4'b0000), 4'b1111);
    host_write(ADDRESS_CONTROL, 32'h0000_000e);

    note("freeze in mid-interval");
    wait_edge(reset_end_edge + 5000);
    next_cycle();
    freeze_level = 1'b1;
    cycles(8);
    read_status(status);
    expect_equal("STATUS freeze in force", status[9], 1);
    expect_equal("STATUS sweep requests during freeze", status[13:10], 0);
    host_readback(2, header);
    for (int i = 0; i < 256; i++)
      if (readback_fields[i] != 0) begin
        fail($sformatf("lane 2 field word %0d is %016h during a freeze", i, readback_fields[i]));
        break;
      end
    pulse_sysref();
    cycles(40);
    check_sticky(32'h0000_0fff, 0, "SYSREF during a freeze");
    wait_edge(reset_end_edge + 5700);
    next_cycle();
    freeze_level = 1'b0;
    released = core_edges + 1;
    cycles(8);
    read_status(status);
    expect_equal("STATUS freeze released", status[9], 0);

    // Restart with quarter stagger
    wait_edge(released + 64);
    for (int k = 0; k < 4; k++)
      read_interval(k, first_number[k]);
    for (int k = 1; k < 4; k++) begin
      wait_edge(released + k * 4096 - 48);
      read_interval(k, number);
      expect_equal($sformatf("lane %0d interval number before its first boundary", k), number, first_number[k]);
      wait_edge(released + k * 4096 + 48);
      read_interval(k, number);
      expect_equal($sformatf("lane %0d interval number after its first boundary", k), number,
                   (first_number[k] + 1) % 65536);
    end
    wait_edge(released + 16384 - 48);
    read_interval(0, number);
    wait_edge(released + 16384 + 48);
    read_interval(0, after[0]);
    expect_equal("lane 0 interval number across its boundary", after[0], (number + 1) % 65536);

    note("freeze in mid-sweep");
    wait_edge(released + 20480 - 48);
    seen = 1'b0;
    while (!seen && core_edges < released + 20480 + 48) begin
      read_status(status);
      seen = status[14] && status[17:16] == 2'd1;
    end
    if (!seen)
      fail("no sweep of lane 1 a quarter interval after lane 0's boundary");
    next_cycle();
    freeze_level = 1'b1;
    cycles(4);
    read_status(status);
    expect_equal("STATUS requests after the freeze", status[13:10], 0);
    begin
      longint stop;
      stop = core_edges + 8000;
      do
        read_status(status);
      while (status[14] && core_edges < stop);
      if (status[14])
        fail("the sweep interrupted by a freeze never finished");
    end
    cycles(20);
    next_cycle();
    freeze_level = 1'b0;
    second = core_edges + 1;
    verify_coefficients(1, "sweep interrupted by a freeze");
    check_sticky(32'h001e_0000, 0, "no cancelled commit from a freeze");

    read_interval(1, number);
    wait_edge(second + 4096 - 48);
    read_interval(1, after[1]);
    expect_equal("lane 1 interval number before its first boundary after the freeze", after[1], number);
    wait_edge(second + 4096 + 48);
    read_interval(1, after[1]);
    expect_equal("lane 1 interval number after its first boundary after the freeze", after[1], (number + 1) % 65536);
    read_status(status);
    expect_equal("STATUS sweep after the first boundary following a freeze", status[14], 0);
    for (int k = 0; k < 4; k++)
      verify_coefficients(k, "no commit around freezes");
  endtask

  task test_packet();
    logic [31:0] value, sticky, before_sticky;
    logic [15:0] address;
    int id, number;
    logic [15:0] missing [10];
    logic [31:0] header;
    logic [31:0] coefficient_words [4][18];

    start_block(frame_delays_for_phases(4'b0000), 4'b1111);

    note("reset values, requests offered every cycle");
    for (int a = 0; a < 4; a++)
      void'(post_model_read(16'(a)));
    void'(post_model_read(ADDRESS_STICKY));
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 18; i++)
        void'(post_model_read(16'(16'h0100 + 32 * k + i)));
      void'(post_read(16'(ADDRESS_INTERVAL + k), 1'b1, 0, 32'hffff_fffe));
    end
    wait_idle();
    check_status(4'hf, 4'hf);

    note("writes and reads of every register");
    host_write(ADDRESS_CONTROL, 32'(random64()) | 32'h0000_000f);
    host_write(ADDRESS_SOLVER, 32'(random64()));
    host_write(ADDRESS_FRAME, 32'(random64()));
    host_write(ADDRESS_ID, 32'(random64()));
    host_write(ADDRESS_STATUS, 32'(random64()));
    for (int a = 0; a < 4; a++)
      void'(post_model_read(16'(a)));
    wait_idle();
    host_write(ADDRESS_SOLVER, 32'h0000_7550);
    host_write(ADDRESS_CONTROL, 32'h0000_0000);
    host_write(ADDRESS_FRAME, {28'd0, frame_delays_for_phases(4'b0000)});

    for (int k = 0; k < 4; k++) begin
      read_interval(k, number);
      host_write(16'(ADDRESS_INTERVAL + k), 32'h0000_5a5a);
      host_read(16'(ADDRESS_INTERVAL + k), value);
      if (value[15:0] != number && value[15:0] != (number + 1) % 65536)
        fail($sformatf("INTERVAL of lane %0d changed to %04h by a write", k, value[15:0]));
    end

    missing = '{16'h0007, 16'h000f, 16'h0014, 16'h00ff, 16'h0112, 16'h011f, 16'h0172, 16'h0180, 16'h1000, 16'hffff};
    foreach (missing[i]) begin
      void'(post_write(missing[i], 32'(random64()), 0));
      void'(post_read(missing[i], 1'b1, 0, 32'hffff_ffff));
    end
    wait_idle();

    // Random words, their complements, then values that keep most samples
    // out of saturation, each checked by readback and on the samples
    note("coefficient registers of every lane");
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 18; i++) begin
          if (pass == 0)
            coefficient_words[k][i] = 32'(random64());
          else if (pass == 1)
            coefficient_words[k][i] = ~coefficient_words[k][i];
          else if (i < 16)
            coefficient_words[k][i] = 32'((2 * i - 15) * 4096 + random_range(-3000, 3000));
          else if (i == 16)
            coefficient_words[k][i] = 32'(random_range(12000, 20000));
          else
            coefficient_words[k][i] = 32'(random_range(-32768, 32767));
          void'(post_write(16'(16'h0100 + 32 * k + i), coefficient_words[k][i], 0));
        end
      wait_idle();
      cycles(150);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 18; i++)
          void'(post_model_read(16'(16'h0100 + 32 * k + i)));
      wait_idle();
    end
    cycles(100);

    note("unknown opcodes");
    clear_sticky();
    for (int op = 0; op < 16; op++)
      if (op < 1 || op > 3) begin
        void'(post_other({4'(op), 28'(random64())}));
        void'(post_model_read(ADDRESS_ID));
      end
    wait_idle();
    check_sticky(32'h0001_0000, 32'h0001_0000, "bad_opcode");

    note("write one to clear");
    drop_allowed[2] = 1'b1;
    next_cycle();
    valid_level[2] = 1'b0;
    cycles(12);
    next_cycle();
    valid_level[2] = 1'b1;
    wait_locked(4'hf, 80);
    drop_allowed[2] = 1'b0;
    host_read(ADDRESS_STICKY, before_sticky);
    if (before_sticky[16] != 1'b1 || before_sticky[10] != 1'b1)
      fail($sformatf("STICKY %08h lacks bad_opcode or the drop of lane 2", before_sticky));
    host_write(ADDRESS_STICKY, 32'h0001_0400);
    host_read(ADDRESS_STICKY, sticky);
    if (sticky[16] || sticky[10])
      fail($sformatf("STICKY %08h after clearing bits 16 and 10", sticky));
    if ((sticky & before_sticky & 32'h0000_f000) != (before_sticky & 32'h0000_f000))
      fail($sformatf("STICKY overrange bits %08h lost by a write of other bits", sticky));
    host_write(ADDRESS_STICKY, 32'h0000_0000);
    host_read(ADDRESS_STICKY, value);
    if ((value & sticky) != sticky)
      fail($sformatf("STICKY %08h changed by a write of zero", value));

    note("CLEAR with its data word three cycles after the header");
    for (int k = 0; k < 4; k++) begin
      int old_number, new_number;
      longint next_boundary;
      next_boundary = boundary(k, 0);
      while (next_boundary < core_edges)
        next_boundary = next_boundary + 16384;
      if (next_boundary - core_edges < 60)
        wait_edge(next_boundary + 4);
      read_interval(k, old_number);
      wait_taken(post_write(ADDRESS_CLEAR, 32'h0000_0001 << k, core_edges + 6, 3));
      read_interval(k, new_number);
      expect_equal($sformatf("lane %0d interval number after a CLEAR with a late data word", k), new_number,
                   (old_number + 1) % 65536);
    end

    note("backpressure on both streams");
    out_backpressure_percent = 50;
    in_bubble_percent = 30;
    for (int i = 0; i < 60; i++) begin
      int choice;
      choice = random_range(0, 5);
      if (choice == 0)
        void'(post_write(w1_address(random_range(0, 3), random_range(0, 17)), 32'(random64()), 0));
      else if (choice == 1)
        void'(post_write(ADDRESS_SOLVER, 32'(random64())));
      else
        void'(post_model_read(16'(random_range(0, 1) ? random_range(0, 3) : 16'h0100 + random_range(0, 127))));
    end
    wait_idle();
    host_readback(3, header);
    check_bins_plausible(3, "readback under backpressure");
    out_backpressure_percent = 0;
    in_bubble_percent = 0;
    host_write(ADDRESS_SOLVER, 32'h0000_7550);
    cycles(50);
  endtask

  // Cubic run

  // Draws K3 and a residue whose cubic product has its dropped bits from bit
  // slip up all zero while a word into the final adder has bit slip set
  // (borrow), or all one while a word has it clear (carry). A fault on that
  // bit then moves the cubic term by one, through a carry chain that random
  // codes almost never make.
  function void carry_pair(int slip, bit borrow, output logic [15:0] k3, output int rr);
    int kept, half, start;
    longint k, low_bits;
    logic [63:0] low, high;
    bit found;
    kept = 3 * achillea_lin_reference::residue_width - 1;
    half = 1 << (achillea_lin_reference::residue_width - 1);
    found = 1'b0;
    while (!found) begin
      k = longint'(random_range(-32768, 32767));
      start = random_range(0, 2 * half - 1);
      for (int i = 0; i < 2 * half && !found; i++) begin
        rr = (start + i) % (2 * half) - half;
        low_bits = (k * rr * rr * rr) & ((64'sd1 <<< kept) - 1);
        if (borrow ? low_bits < (64'sd1 <<< slip) : low_bits >= (64'sd1 <<< kept) - (64'sd1 <<< slip)) begin
          achillea_lin_reference::cube_words(k * rr, longint'(rr) * rr, low, high);
          found = borrow ? (low[slip] || high[slip]) : !(low[slip] && high[slip]);
        end
      end
    end
    k3 = 16'(k);
  endfunction

  // A code of residue rr whose sum ahead of the rounding is odd, where a cubic
  // term one lower changes y, or even, where one higher does
  function logic [17:0] parity_code(int k, int rr, bit odd);
    logic [17:0] code;
    logic [3:0] c1;
    int shift, first;
    longint rc;
    shift = 14 - achillea_lin_reference::residue_width;
    c1 = 4'(random_range(4, 11));
    first = random_range(0, (1 << shift) - 1);
    for (int j = 0; j < (1 << shift); j++) begin
      rc = longint'(rr) * (1 << shift) + (first + j) % (1 << shift);
      code = {c1, 14'(rc) ^ 14'h2000};
      if ((achillea_lin_reference::unrounded(code, latest_coefficients(k), latest_coefficients(k)) & 1) == longint'(odd))
        return code;
    end
    fail($sformatf("lane %0d has no code of residue %0d whose sum has parity %0d", k, rr, odd));
    return code;
  endfunction

  task test_cubic_carry();
    logic [15:0] k3 [4];
    int rr [4];
    logic [3:0][17:0] codes;
    longint first;
    start_block(frame_delays_for_phases(4'b0000), 4'b1111);
    host_write(ADDRESS_CONTROL, 32'h0000_0000);

    for (int slip = 14; slip < 22; slip++)
      for (int borrow = 1; borrow >= 0; borrow--) begin
        if (borrow)
          note($sformatf("cubic products with a borrow at bit %0d", slip));
        else
          note($sformatf("cubic products with a carry at bit %0d", slip));
        for (int k = 0; k < 4; k++) begin
          carry_pair(slip, borrow, k3[k], rr[k]);
          void'(post_write(k3_address(k), {{16{k3[k][15]}}, k3[k]}, 0));
        end
        wait_idle();
        first = core_edges + 40;
        for (int k = 0; k < 4; k++) begin
          for (int i = 0; i < 4; i++)
            codes[i] = parity_code(k, rr[k], borrow);
          add_window(k, first, first + 15, codes);
        end
        wait_edge(first + 20);
      end
    check_status(4'hf, 4'hf);
  endtask

  // Phase run

  // Lane edge about the nearest core edge, negative before it
  function longint relative_phase(int k);
    longint p;
    p = ((lane_phase_ps[k] - core_phase_ps) % period_ps + period_ps) % period_ps;
    return p >= period_ps / 2 ? p - period_ps : p;
  endfunction

  // The lane clock only ever stretches, by less than a period
  function void set_phase(int k, longint p);
    lane_phase_ps[k] = lane_phase_ps[k] + ((core_phase_ps + p - lane_phase_ps[k]) % period_ps + period_ps) % period_ps;
    lane_drift_target_ps[k] = lane_phase_ps[k];
  endfunction

  // Half the draws are spread over the period and half crowd the core edge.
  // A phase on the core edge or on the decision point is never drawn, since
  // the simulation orders events of one time step arbitrarily.
  function longint draw_phase_for(int k);
    longint p, reach;
    reach = longint'(gray_offset_ps[k] < 0 ? -gray_offset_ps[k] : gray_offset_ps[k]) + 30;
    do begin
      if (random_range(0, 1) == 1)
        p = longint'(random_range(-int'(period_ps / 2), int'(period_ps / 2) - 1));
      else
        p = longint'(random_range(-int'(reach), int'(reach)));
    end while (p == 0 || p + gray_offset_ps[k] == 0);
    return p;
  endfunction

  // The first synchronizer stage decides at the core edge moved by the offset
  function int expected_latency(int k, longint p);
    if (gray_offset_ps[k] > 0 && p < 0 && p + gray_offset_ps[k] > 0)
      return LATENCY + 1;
    if (gray_offset_ps[k] < 0 && p > 0 && p + gray_offset_ps[k] < 0)
      return LATENCY - 1;
    return LATENCY;
  endfunction

  task phase_core_reset(bit first);
    if (!first)
      assert_reset();
    for (int k = 0; k < 4; k++)
      set_phase(k, draw_phase_for(k));
    cycles(6);
    release_reset();
    cycles(3);
    host_write(ADDRESS_CONTROL, 32'h0000_0000);
    cycles(16);
    pulse_sysref();
    wait_locked(4'hf, 200);
  endtask

  task phase_lane_reset(logic [3:0] lanes);
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        drop_allowed[k] = 1'b1;
    next_cycle();
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        valid_level[k] = 1'b0;
    cycles(8);
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        set_phase(k, draw_phase_for(k));
    cycles(8);
    for (int k = 0; k < 4; k++)
      if (lanes[k] && lane_state[k] != LANE_OFF)
        fail($sformatf("lane %0d still carries samples 16 cycles after its clock-valid fell", k));
    next_cycle();
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        valid_level[k] = 1'b1;
    wait_locked(lanes, 80);
  endtask

  function void record_draw(int d, string what, logic [3:0] lanes);
    string text;
    longint p;
    text = "";
    for (int k = 0; k < 4; k++) begin
      p = relative_phase(k);
      text = {text, $sformatf("  lane%0d %4d ps %0d%s", k, p, lane_latency[k], lanes[k] ? "*" : " ")};
      if (lanes[k]) begin
        draw_phase[k].push_back(p);
        draw_latency[k].push_back(lane_latency[k]);
        if (lane_latency[k] != expected_latency(k, p))
          repeated_fail(k, $sformatf("lane %0d at %0d ps with a %0d ps offset has latency %0d, expected %0d", k, p,
                                     gray_offset_ps[k], lane_latency[k], expected_latency(k, p)));
      end
    end
    $display("draw %4d %-12s%s", d, what, text);
  endfunction

  // A SYSREF between draws finds every lane where its alignment put it
  task phase_sysref();
    int held [4];
    for (int k = 0; k < 4; k++)
      held[k] = lane_latency[k];
    pulse_sysref();
    cycles(12);
    for (int k = 0; k < 4; k++)
      if (lane_state[k] != LANE_LOCKED || lane_latency[k] != held[k])
        fail($sformatf("lane %0d moved from latency %0d to %0d at a SYSREF", k, held[k], lane_latency[k]));
    check_sticky(32'h0000_00ff, 0, "no drift or slip at a SYSREF between draws");
  endtask

  function void phase_summary();
    longint keys [$];
    longint below, above;
    int latency, modal, low, high, count, first, last;
    int seen [int];
    string text;
    low = 1000;
    high = -1000;
    foreach (draw_latency[k]) begin
      seen.delete();
      foreach (draw_latency[k][i]) begin
        latency = draw_latency[k][i];
        seen[latency] = seen.exists(latency) ? seen[latency] + 1 : 1;
        if (latency < low)
          low = latency;
        if (latency > high)
          high = latency;
      end
      modal = -1;
      text = "";
      foreach (seen[l]) begin
        text = {text, $sformatf(" %0d (%0d draws)", l, seen[l])};
        if (modal < 0 || seen[l] > seen[modal])
          modal = l;
      end
      $display("PHASE lane %0d: offset %0d ps, %0d draws, latency%s", k, gray_offset_ps[k], draw_latency[k].size(),
               text);
      if (k == 0 || base_latency < 0)
        base_latency = modal;

      // Runs of another latency in phase order, with the draws around them
      keys.delete();
      foreach (draw_phase[k][i])
        keys.push_back((draw_phase[k][i] + 10000) * 64 + longint'(draw_latency[k][i]));
      keys.sort();
      count = 0;
      first = 0;
      while (first < keys.size()) begin
        latency = int'(keys[first] % 64);
        if (latency == modal) begin
          first++;
          continue;
        end
        last = first;
        while (last + 1 < keys.size() && int'(keys[last + 1] % 64) == latency)
          last++;
        below = first > 0 ? keys[first - 1] / 64 - 10000 : -period_ps / 2;
        above = last + 1 < keys.size() ? keys[last + 1] / 64 - 10000 : period_ps / 2;
        $display("PHASE lane %0d: latency %0d from %0d to %0d ps (%0d draws), latency %0d at %0d and %0d ps", k,
                 latency, keys[first] / 64 - 10000, keys[last] / 64 - 10000, last - first + 1, modal, below, above);
        count++;
        first = last + 1;
      end
      if (count == 0 && keys.size() > 0)
        $display("PHASE lane %0d: latency %0d at every phase drawn, %0d to %0d ps", k, modal, keys[0] / 64 - 10000,
                 keys[keys.size() - 1] / 64 - 10000);
    end
    $display("FIGURE phase_latency_spread_cycles %0d", high - low);
  endfunction

  // Lane phases drawn again and again, each lane realigned from a core reset,
  // its own reset or a reset of all lanes, with a SYSREF after every draw
  task test_phase();
    int kind;
    logic [3:0] lanes;
    string what;
    for (int k = 0; k < 4; k++) begin
      if (!gray_model[k])
        fail($sformatf("lane %0d Gray pointer synchronizer has no phase model", k));
      else
        note($sformatf("lane %0d decision offset %0d ps (%s)", k, gray_offset_ps[k], gray_offset_source[k]));
      if (gray_offset_ps[k] >= period_ps / 2 || -gray_offset_ps[k] >= period_ps / 2)
        fail($sformatf("lane %0d decision offset %0d ps is not within half a period", k, gray_offset_ps[k]));
    end
    if (gray_model_problem != "")
      fail(gray_model_problem);
    if (error_count > 0)
      return;

    for (int d = 0; d < draws; d++) begin
      kind = d % 6;
      if (kind == 0) begin
        what = "core reset";
        lanes = 4'hf;
        phase_core_reset(d == 0);
      end else if (kind == 5) begin
        what = "lane resets";
        lanes = 4'hf;
        phase_lane_reset(lanes);
      end else begin
        what = $sformatf("lane %0d reset", order[kind - 1]);
        lanes = 4'b0001 << order[kind - 1];
        phase_lane_reset(lanes);
      end
      record_draw(d, what, lanes);
      for (int k = 0; k < 4; k++)
        drop_allowed[k] = 1'b0;
      phase_sysref();
      if (stopping)
        return;
    end
    phase_summary();
  endtask

  // Run set-up

  function new(string name, int run_seed, real period);
    test_name = name;
    seed = run_seed;
    period_ns = period;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0001_0000_01b3);
    void'(random64());
    period_ps = longint'(period_ns * 1000.0);
    drive_offset_ps = period_ps * 4 / 10;
    sample_offset_ps = period_ps / 10;
    check_offset_ps = period_ps * 9 / 10;
    act_offset_ps = period_ps * 2 / 10;
    error_count = 0;
    stopping = 1'b0;
    quiet_failures = 0;
    foreach (repeated_failures[i])
      repeated_failures[i] = 0;
    core_edges = 0;
    core_edge_ps = 0;
    core_phase_ps = period_ps / 2;
    jitter_max_ps = 1;
    next_version_id = 0;
    base_latency = -1;
    framed_expected = 1'b0;
    window_first = FAR;
    window_last = FAR;
    window_cycles = 0;
    window_samples = 0;
    request_presented = 1'b0;
    response_position = 0;
    response_busy = 1'b0;
    next_request = 0;
    out_hold_all = 1'b0;
    out_last_word_hold_until = 0;
    out_backpressure_percent = 0;
    in_bubble_percent = 0;
    hold_pending = 1'b0;
    held_word = 0;
    control_model = 5'h0f;
    frame_pending = 4'h0;
    solver_model = 32'h0000_7550;
    reset_end_edge = FAR;
    readback_header = 0;
    last_response_edge = 0;
    foreach (readback_fields[i]) begin
      readback_fields[i] = 0;
      readback_field_edge[i] = 0;
    end

    signal_middle = 0.0;
    signal_half = 64500.0;
    noise_rms = 400.0;
    signal_floor = -100000.0;
    tone_amplitude = '{0.55, 0.3, 0.15};
    for (int j = 0; j < 3; j++) begin
      tone_step[j] = 2.0 * 3.14159265358979 * (0.0013 + 0.11 * random_unit());
      tone_phase[j] = 6.283 * random_unit();
    end

    for (int k = 0; k < 4; k++) begin
      lane_phase_ps[k] = 0;
      lane_drift_target_ps[k] = 0;
      lane_drift_step_ps[k] = 1;
      lane_running[k] = 1'b1;
      lane_jitter[k] = 1'b0;
      lane_skips[k] = 0;
      lane_burst[k] = 0;
      pause_capture[k] = -1;
      burst_capture[k] = -1;
      drop_edge[k] = FAR;
      drop_loose[k] = FAR;
      silent_last[k] = -1;
      valid_rise_capture[k] = 0;
      lane_edges[k] = 0;
      lane_code_frame[k] = 0;
      source_mode[k] = SOURCE_BUSY;
      source_constant[k] = 0;
      code_window[k].delete();
      residue_gain[k] = 1.02 * (0.997 + 0.01 * random_unit());
      residue_cubic[k] = -20.0 - 13.0 * random_unit();
      for (int j = 0; j < 16; j++) begin
        threshold_error[k][j] = 200.0 * (random_unit() - 0.5);
        level_error[k][j] = 48.0 * (random_unit() - 0.5);
      end
      lane_state[k] = LANE_OFF;
      lane_delta[k] = 0;
      search_age[k] = 0;
      drop_allowed[k] = 1'b0;
      shift_allowed[k] = 1'b0;
      latency_check[k] = 1'b1;
      frame_check[k] = 1'b1;
      applied_frame[k] = 0;
      lane_latency[k] = 0;
      lane_drops[k] = 0;
      lane_locks[k] = 0;
      rotation[k] = k;
      valid_level[k] = 1'b1;
      valid_pulse_delay_ps[k] = -1;
      valid_pulse_length_ps[k] = 0;
      order[k] = k;
    end
    reset_versions();

    // The control flops keep their start-up values, which may be anything,
    // until the reset that rst_n holds from time zero has acted, so no output
    // is judged before that edge.
    reset_level = 1'b0;
    reset_falls(0);
    first_reset_edge = RESET_STAGES + 1;
    sysref_level = 1'b0;
    freeze_level = 1'b0;
    in_valid_drive = 1'b0;
    in_data_drive = 0;
    out_ready_drive = 1'b0;
    shuffle(order);
    special_lane = order[0];
    other_lane = order[1];

    current = this;
    register_clocks = $test$plusargs("register_clocks");
    register_clocks_exact = 1'b0;
  endfunction

  function void shuffle(ref int values [4]);
    int j, swap;
    for (int i = 3; i > 0; i--) begin
      j = random_range(0, i);
      swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  task run();
    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_lane": test_reset_lane();
      "lane_clock": test_lane_clock();
      "sysref": test_sysref();
      "jitter": test_jitter();
      "statistics": test_statistics();
      "solver": test_solver();
      "sweeps": test_sweeps();
      "freeze": test_freeze();
      "packet": test_packet();
      "cubic_carry": test_cubic_carry();
      "phase": test_phase();
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle();
    report_register_clocks();
    if (base_latency < 0)
      fail("no latency was measured");
    else
      $display("FIGURE latency_cycles %0d", base_latency);
    $display("FIGURE cycles %0d", core_edges);
    for (int k = 0; k < 4; k++)
      note($sformatf("lane %0d: %0d alignments, %0d drops, %0d failed checks", k, lane_locks[k], lane_drops[k],
                     repeated_failures[k]));
    if (error_count == 0 && quiet_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", error_count + quiet_failures);
    $finish;
  endtask

endclass
