// Self-checking testbench of csched, one run per +test=NAME

`timescale 1ns/1ps

module csched_tb;

  import csched_model_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // suspend ports
  logic [3:0] susp_valid = 4'b0;
  logic [150:0] susp_data [4] = '{default: '0};
  wire [3:0] susp_ready;

  // launch port
  logic launch_ready = 1'b0;
  wire launch_valid;
  wire launch_first;
  wire launch_last;
  wire [6:0] launch_id;
  wire [63:0] launch_desc;
  wire [3:0] launch_lane_valid;
  wire [575:0] launch_lanes;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // TAP and scan
  logic tap_tdi = 1'b0;
  logic tap_tms = 1'b1;
  wire tap_tdo;
  logic [7:0] scan_in = 8'h0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire [7:0] scan_out;

  csched dut (
    .clk(clk),
    .rst_n(rst_n),
    .susp0_valid(susp_valid[0]),
    .susp0_ready(susp_ready[0]),
    .susp0_data(susp_data[0]),
    .susp1_valid(susp_valid[1]),
    .susp1_ready(susp_ready[1]),
    .susp1_data(susp_data[1]),
    .susp2_valid(susp_valid[2]),
    .susp2_ready(susp_ready[2]),
    .susp2_data(susp_data[2]),
    .susp3_valid(susp_valid[3]),
    .susp3_ready(susp_ready[3]),
    .susp3_data(susp_data[3]),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_first(launch_first),
    .launch_last(launch_last),
    .launch_id(launch_id),
    .launch_desc(launch_desc),
    .launch_lane_valid(launch_lane_valid),
    .launch_lanes(launch_lanes),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tdi(tap_tdi),
    .tap_tms(tap_tms),
    .tap_tdo(tap_tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  csched_model model = new();

  string test_name = "workload";
  real clk_period_ns = 1.176;
  real hclk_period_ns = 2.0;
  real tck_period_ns = 20.0;
  bit tck_running = 1'b1;
  real tck_stretch_ns = 0.0;

  // errors and the end of a run

  longint cycle = 0;
  int error_count = 0;
  bit finished = 0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("[%0.3f ns] run %s: %0d records accepted, %0d dropped out of range, %0d lanes in %0d waves, %0d discarded by core reset, %0d clk cycles",
             $realtime, test_name, model.total_accepted, model.total_dropped, model.total_lanes,
             model.total_waves, model.total_discarded, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= 10)
      finish_bench();
  endfunction

  function automatic void model_errors();
    while (model.errors.size() != 0)
      fail(model.errors.pop_front());
  endfunction

  // clocks

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.31;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // tck stops low when tck_running falls, and tck_stretch_ns lengthens the
  // next low phase once
  initial begin
    #3.7;
    forever begin
      #(tck_period_ns / 2.0);
      if (tck_stretch_ns > 0.0 && !tck) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  // ------------------------------------------------------------------
  // core clock domain: reset tracking, port monitors and drivers
  // ------------------------------------------------------------------

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;

  realtime edge_time = 0.0;
  realtime previous_edge_time = 0.0;
  int low_edges = 0;
  int high_edges = 0;
  bit checks_on = 0;
  bit core_in_reset = 1'b1;
  realtime reset_fall_time = 0.0;

  // reset windows in which an ERROR response is allowed
  realtime error_window_from[$];
  realtime error_window_to[$];

  realtime reset_effect_time = 0.0;
  realtime core_leave_time = 0.0;

  // suspend drivers
  logic [150:0] port_queue [4][$];
  int idle_percent [4] = '{0, 0, 0, 0};

  // launch receiver
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;

  // port opening, judged against CTRL.enable and MBIST
  bit enable_allowed = 0;
  longint close_at_cycle = -1;
  bit mbist_closed = 0;
  int mbist_expect = 0;

  // launch monitor
  bit beat_pending = 0;
  logic [1+1+7+64+4+576-1:0] pending_beat = '0;
  bit wave_open = 0;
  int wave_beats = 0;
  int wave_lane_count = 0;
  int wave_launch_id = 0;
  logic [63:0] wave_desc = '0;
  longint wave_present_cycle = 0;
  realtime wave_present_time = 0.0;
  realtime next_present_time = 0.0;
  longint next_present_cycle = 0;
  int busy_prefix[$];
  bit age_checks = 1'b1;
  longint slice_wave_cycle [4][$];
  longint slice_waves [4] = '{0, 0, 0, 0};
  int slice_wave_lanes [4][$];
  bit age_lower_check = 0;
  bit expect_no_launch = 0;
  bit fullest_check = 0;
  longint flush_cycle = -1;
  int max_wait_over_age = -1000000;
  bit wave_log_on = 0;
  int wave_log_id[$];
  int wave_log_lanes[$];
  longint wave_log_oldest[$];

  // AGE_LIMIT writes, from the address phase and from completion, for the
  // check of the limit in force
  localparam int AGE_ROUND = 34;
  bit age_force_check = 0;
  longint age_write_from[$];
  longint age_write_done[$];
  int age_write_value[$];

  // per-run statistics
  int wave_size_count [33] = '{default: 0};
  int longest_stall = 0;
  int stall_cycles = 0;
  int ready_low_run [4] = '{0, 0, 0, 0};

  // measurement window on wave boundaries of the launch port
  longint window_from = -1;
  longint window_to = -1;
  int window_state = 0;
  longint window_first = 0;
  longint window_last = 0;
  realtime window_first_time = 0.0;
  realtime window_last_time = 0.0;
  longint window_records = 0;
  longint window_lanes = 0;
  longint window_waves = 0;
  longint window_full_waves = 0;
  longint window_full_beats = 0;
  longint window_pending_lanes = 0;

  // Launched descriptors wait here until no DESC_HI write that began before
  // the wave's first beat is still in flight.
  int desc_check_id[$];
  realtime desc_check_time[$];
  logic [63:0] desc_check_value[$];
  bit desc_write_open = 1'b0;
  realtime desc_write_time = 0.0;

  function automatic void run_desc_checks(bit all);
    string message;
    while (desc_check_id.size() != 0) begin
      if (!all && desc_write_open && desc_check_time[0] >= desc_write_time)
        break;
      message = model.check_desc(desc_check_id[0], desc_check_time[0], desc_check_value[0]);
      if (message != "")
        fail({"launched ", message});
      void'(desc_check_id.pop_front());
      void'(desc_check_time.pop_front());
      void'(desc_check_value.pop_front());
    end
  endfunction

  // ID watched in the starvation case
  int watch_id = -1;
  longint watch_latency = -1;

  function automatic bit [150:0] random_record_bits();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic longint busy_between(longint from, longint to);
    if (from < 0)
      from = 0;
    if (to >= busy_prefix.size())
      to = busy_prefix.size() - 1;
    if (to <= from)
      return 0;
    return busy_prefix[to] - busy_prefix[from];
  endfunction

  function automatic void reset_takes_effect();
    if (wave_open)
      model.drop_wave();
    model.core_reset();
    model_errors();
    beat_pending = 0;
    wave_open = 0;
    enable_allowed = 0;
    close_at_cycle = -1;
    core_in_reset = 1;
    reset_effect_time = $realtime;
    if (!checks_on)
      checks_on = 1;
  endfunction

  function automatic int monitor_suspend();
    int accepted;
    accepted = 0;
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(susp_ready[k]))
        fail($sformatf("susp%0d_ready is unknown", k));
      if (susp_ready[k] === 1'b1) begin
        if (low_edges >= 3 || core_in_reset)
          fail($sformatf("susp%0d_ready is high while the core is in reset", k));
        else if (!enable_allowed)
          fail($sformatf("susp%0d_ready is high while CTRL.enable is 0", k));
        else if (mbist_closed)
          fail($sformatf("susp%0d_ready is high during an MBIST run", k));
        ready_low_run[k] = 0;
      end
      else
        ready_low_run[k]++;
      if (susp_valid[k] && susp_ready[k] === 1'b1) begin
        model.accept(k, susp_data[k], cycle);
        accepted++;
      end
    end
    model_errors();
    return accepted;
  endfunction

  // lanes of the waves of one slice that were presented from a cycle on
  function automatic longint slice_lanes_since(int slice, longint from);
    longint lanes;
    lanes = 0;
    for (int i = slice_wave_cycle[slice].size() - 1; i >= 0; i--) begin
      if (slice_wave_cycle[slice][i] < from)
        break;
      lanes += slice_wave_lanes[slice][i];
    end
    return lanes;
  endfunction

  function automatic void held_by_local_id(int slice, output int counts [32]);
    counts = '{default: 0};
    foreach (model.held[key])
      if (record_id(model.held[key].data) % 4 == slice)
        counts[record_id(model.held[key].data) / 4]++;
  endfunction

  function automatic int held_accepted_by(longint last_cycle);
    int count;
    count = 0;
    foreach (model.held[key])
      if (model.held[key].cycle <= last_cycle)
        count++;
    return count;
  endfunction

  // The lowest AGE_LIMIT that the slices may apply in a cycle. A write may
  // act from its address phase, and the old value may still act for a scan
  // round after it completes.
  function automatic int lowest_limit_at(longint at);
    int lowest;
    lowest = -1;
    for (int i = 0; i < age_write_value.size(); i++) begin
      if (age_write_from[i] > at)
        break;
      if (i + 1 < age_write_value.size() && age_write_done[i + 1] + AGE_ROUND <= at)
        continue;
      if (lowest < 0 || age_write_value[i] < lowest)
        lowest = age_write_value[i];
    end
    return lowest;
  endfunction

  // A list closes after its newest record joined it and before its first
  // beat, so it may close by age only if its oldest record was over the limit
  // in force in some cycle between the two.
  function automatic bit could_close_by_age(longint oldest, longint newest, longint present);
    for (longint at = newest > oldest ? newest : oldest; at <= present; at++)
      if (at - oldest > lowest_limit_at(at))
        return 1;
    return 0;
  endfunction

  // An over-age list leaves within AGE_LIMIT + 64 cycles, plus the waves of
  // its slice that went ahead of it after it came of age, plus the cycles in
  // which the launch port was busy. 16 cycles more cover the port buffer.
  function automatic void check_wave_end();
    longint waited;
    longint ahead;
    longint busy;
    int limit;
    int slice;
    limit = model.wave_age_limit;
    if (int'(model.age_limit) > limit)
      limit = int'(model.age_limit);
    slice = wave_launch_id % 4;
    waited = wave_present_cycle - model.wave_oldest;
    ahead = slice_lanes_since(slice, model.wave_oldest + limit);
    busy = busy_between(model.wave_oldest, wave_present_cycle);
    if (waited - limit > max_wait_over_age)
      max_wait_over_age = int'(waited - limit);
    if (age_checks && waited > limit + 64 + 16 + ahead + busy)
      fail($sformatf({"wave of ID %0d presented %0d cycles after its oldest record was accepted, ",
                      "beyond the age limit %0d plus 64, %0d lanes of its slice ahead of it and ",
                      "%0d busy launch cycles"}, wave_launch_id, waited, limit, ahead, busy));
    slice_waves[slice]++;
    slice_wave_cycle[slice].push_back(wave_present_cycle);
    slice_wave_lanes[slice].push_back(wave_lane_count);
    if (slice_wave_cycle[slice].size() > 4096) begin
      void'(slice_wave_cycle[slice].pop_front());
      void'(slice_wave_lanes[slice].pop_front());
    end
    // A list closes early only when it is full or a flush found it open.
    if (age_lower_check && waited <= limit && wave_lane_count < WAVE_LANES &&
        model.wave_oldest > flush_cycle)
      fail($sformatf("wave of ID %0d (%0d lanes) launched %0d cycles after its oldest record, within the age limit %0d",
                     wave_launch_id, wave_lane_count, waited, limit));

    // under storage pressure the slice takes its fullest list
    if (fullest_check) begin
      int counts [32];
      held_by_local_id(slice, counts);
      for (int local_id = 0; local_id < 32; local_id++)
        if (slice_id(slice, local_id) != wave_launch_id && counts[local_id] > wave_lane_count)
          fail($sformatf("wave of ID %0d took %0d records under storage pressure while ID %0d held %0d",
                         wave_launch_id, wave_lane_count, slice_id(slice, local_id),
                         counts[local_id]));
    end
    if (watch_id == wave_launch_id && watch_latency < 0)
      watch_latency = waited;

    if (age_force_check && wave_lane_count < WAVE_LANES && model.wave_oldest > flush_cycle &&
        !could_close_by_age(model.wave_oldest, model.wave_newest, wave_present_cycle))
      fail($sformatf({"wave of ID %0d (%0d lanes) presented %0d cycles after its oldest record ",
                      "and %0d after its newest, never over the age limit in force (%0d now)"},
                     wave_launch_id, wave_lane_count, waited, wave_present_cycle - model.wave_newest,
                     lowest_limit_at(wave_present_cycle)));
    if (wave_log_on) begin
      wave_log_id.push_back(wave_launch_id);
      wave_log_lanes.push_back(wave_lane_count);
      wave_log_oldest.push_back(model.wave_oldest);
    end
  endfunction

  function automatic void monitor_launch(output int lanes_now, output bit first_now,
                                         output bit last_now, output int wave_lanes_now,
                                         output int wave_beats_now);
    logic [1+1+7+64+4+576-1:0] beat;
    bit transfer;
    string message;
    lanes_now = 0;
    first_now = 0;
    last_now = 0;
    wave_lanes_now = 0;
    wave_beats_now = 0;
    beat = {launch_first, launch_last, launch_id, launch_desc, launch_lane_valid, launch_lanes};
    if ($isunknown(launch_valid)) begin
      fail("launch_valid is unknown");
      return;
    end
    if (launch_valid && $isunknown({launch_first, launch_last, launch_id, launch_lane_valid}))
      fail("launch control outputs are unknown during a beat");
    if (launch_valid && (low_edges >= 3 || core_in_reset))
      fail("launch_valid is high while the core is in reset");

    // back-pressure and gaps
    if (beat_pending) begin
      if (!launch_valid) begin
        if (low_edges < 3)
          fail("launch_valid fell without a transfer");
      end
      else if (beat !== pending_beat)
        fail("launch outputs changed while launch_valid waited for launch_ready");
    end
    else if (launch_valid) begin
      if (!wave_open) begin
        next_present_time = previous_edge_time;
        next_present_cycle = cycle - 1;
      end
    end
    else if (wave_open && low_edges < 3)
      fail($sformatf("launch_valid fell inside a wave of ID %0d after %0d beats", wave_launch_id,
                     wave_beats));

    transfer = launch_valid && launch_ready;
    if (transfer) begin
      if (expect_no_launch)
        fail($sformatf("a wave of ID %0d was launched while no list had a reason to close",
                       launch_id));
      if (launch_first && wave_open)
        fail("launch_first is high inside a wave");
      if (!launch_first && !wave_open)
        fail("a wave starts with a beat that lacks launch_first");
      if (launch_first || !wave_open) begin
        wave_open = 1;
        wave_beats = 0;
        wave_lane_count = 0;
        wave_launch_id = int'(launch_id);
        wave_desc = launch_desc;
        wave_present_time = next_present_time;
        wave_present_cycle = next_present_cycle;
        desc_check_id.push_back(int'(launch_id));
        desc_check_time.push_back(wave_present_time);
        desc_check_value.push_back(launch_desc);
        first_now = 1;
      end
      else begin
        if (int'(launch_id) != wave_launch_id)
          fail($sformatf("launch_id changed from %0d to %0d inside a wave", wave_launch_id,
                         launch_id));
        if (launch_desc !== wave_desc)
          fail($sformatf("launch_desc changed inside a wave of ID %0d", wave_launch_id));
      end
      wave_beats++;
      if (wave_beats > WAVE_BEATS)
        fail($sformatf("wave of ID %0d runs past eight beats", wave_launch_id));
      if (!launch_last && launch_lane_valid !== 4'b1111)
        fail($sformatf("beat %0d of a wave of ID %0d has launch_lane_valid %b but is not the last",
                       wave_beats, wave_launch_id, launch_lane_valid));
      if (launch_last && launch_lane_valid === 4'b0000)
        fail("last beat of a wave carries no lane");
      for (int j = 0; j < 4; j++)
        if (launch_lane_valid[j] === 1'b1)
          model.take_lane(int'(launch_id), launch_lanes[144*j +: 144]);
      model_errors();
      lanes_now = popcount4(launch_lane_valid);
      wave_lane_count += lanes_now;
      if (launch_last) begin
        check_wave_end();
        model.end_wave(wave_launch_id);
        model_errors();
        if (wave_lane_count <= WAVE_LANES)
          wave_size_count[wave_lane_count]++;
        wave_lanes_now = wave_lane_count;
        wave_beats_now = wave_beats;
        last_now = 1;
        wave_open = 0;
      end
    end
    beat_pending = launch_valid && !launch_ready;
    pending_beat = beat;
  endfunction

  function automatic void update_window(int records_now, int lanes_now, bit first_now,
                                        bit last_now, int wave_lanes_now, int wave_beats_now);
    if (window_state == 0 && window_from >= 0 && cycle >= window_from && first_now) begin
      window_state = 1;
      window_first = cycle;
      window_first_time = $realtime;
    end
    if (window_state != 1)
      return;
    window_records += records_now;
    window_pending_lanes += lanes_now;
    if (last_now) begin
      window_lanes += window_pending_lanes;
      window_waves++;
      if (wave_lanes_now == WAVE_LANES) begin
        window_full_waves++;
        window_full_beats += wave_beats_now;
      end
      window_pending_lanes = 0;
      if (cycle >= window_to) begin
        window_state = 2;
        window_last = cycle;
        window_last_time = $realtime;
      end
    end
  endfunction

  function automatic void drive_suspend();
    for (int k = 0; k < 4; k++) begin
      bit done;
      done = susp_valid[k] && susp_ready[k] === 1'b1;
      if (done)
        void'(port_queue[k].pop_front());
      if (!susp_valid[k] || done) begin
        if (port_queue[k].size() != 0 && $urandom_range(99) >= idle_percent[k]) begin
          susp_valid[k] <= 1'b1;
          susp_data[k] <= port_queue[k][0];
        end
        else begin
          susp_valid[k] <= 1'b0;
          susp_data[k] <= random_record_bits();
        end
      end
    end
  endfunction

  function automatic void drive_launch_ready();
    case (ready_mode)
      READY_ALWAYS: launch_ready <= 1'b1;
      READY_NEVER: launch_ready <= 1'b0;
      READY_RANDOM: launch_ready <= $urandom_range(99) < ready_percent;
      default: launch_ready <= launch_valid === 1'b1 && !(launch_ready && launch_valid) &&
                               $urandom_range(99) < ready_percent;
    endcase
  endfunction

  always @(posedge clk) begin
    int accepted_now;
    int lanes_now;
    bit first_now;
    bit last_now;
    int wave_lanes_now;
    int wave_beats_now;
    accepted_now = 0;
    lanes_now = 0;
    first_now = 0;
    last_now = 0;
    wave_lanes_now = 0;
    wave_beats_now = 0;
    previous_edge_time = edge_time;
    edge_time = $realtime;
    cycle++;
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end
    else begin
      high_edges++;
      low_edges = 0;
    end
    if (close_at_cycle >= 0 && cycle >= close_at_cycle) begin
      enable_allowed = 0;
      close_at_cycle = -1;
    end

    if (checks_on) begin
      accepted_now = monitor_suspend();
      monitor_launch(lanes_now, first_now, last_now, wave_lanes_now, wave_beats_now);
      update_window(accepted_now, lanes_now, first_now, last_now, wave_lanes_now, wave_beats_now);
    end
    busy_prefix.push_back((busy_prefix.size() == 0 ? 0 : busy_prefix[busy_prefix.size() - 1]) +
                          int'(launch_valid === 1'b1));

    if (low_edges == 3)
      reset_takes_effect();
    if (high_edges == 3 && core_in_reset) begin
      core_in_reset = 0;
      core_leave_time = $realtime;
      // an access that starts within eight hclk cycles may still end with ERROR
      if (error_window_to.size() != 0)
        error_window_to[error_window_to.size() - 1] = core_leave_time + 9 * hclk_period_ns;
    end
    model.snapshot(cycle, rst_n !== 1'b1 || core_in_reset);

    // progress watchdog
    if (accepted_now != 0 || lanes_now != 0 || !(|susp_valid) || ready_mode == READY_NEVER ||
        core_in_reset || !enable_allowed || mbist_closed)
      stall_cycles = 0;
    else
      stall_cycles++;
    if (stall_cycles > longest_stall)
      longest_stall = stall_cycles;
    if (stall_cycles == 3000)
      fail("no record accepted and no beat launched for 3000 cycles while records wait at open ports");

    drive_suspend();
    drive_launch_ready();
  end

  // clk-domain outputs change only right after a clk edge
  always @(susp_ready or launch_valid or launch_first or launch_last or launch_id or launch_desc or
           launch_lane_valid or launch_lanes)
    if (checks_on && $realtime != edge_time)
      fail($sformatf("a clk-domain output changed at %0.3f ns, away from the clk edge at %0.3f ns",
                     $realtime, edge_time));

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    int tag;
  } bus_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit error;
    bit aborted;
    realtime t_address;
    realtime t_done;
    longint c_address;
    longint c_done;
  } bus_result_t;

  bus_request_t bus_queue[$];
  bus_result_t bus_results[int];
  int bus_next_tag = 0;
  bit address_busy = 0;
  bus_request_t address_request;
  bit data_busy = 0;
  bus_request_t data_request;
  realtime data_t_address = 0.0;
  longint data_c_address = 0;
  bit error_first = 0;
  logic other_slave_phase = 1'b0;
  bit bus_reset_request = 1'b1;
  bit bus_reset_garbage = 0;
  bit bus_checks_on = 0;
  int bus_reset_edges = 0;
  realtime hclk_edge_time = 0.0;


  assign ahb_hready = other_slave_phase ? 1'b1 : ahb_hreadyout;

  function automatic bit error_allowed(realtime t_address, realtime t_done);
    if (rst_n !== 1'b1 || core_in_reset)
      return 1;
    foreach (error_window_from[i])
      if (t_done >= error_window_from[i] && t_address <= error_window_to[i])
        return 1;
    return 0;
  endfunction

  function automatic bit error_required(realtime t_address, realtime t_done);
    // the whole access lies inside a core reset that had taken effect
    return core_in_reset && reset_effect_time > reset_fall_time && t_address > reset_effect_time &&
           rst_n !== 1'b1;
  endfunction

  function automatic void drive_idle();
    ahb_htrans <= 2'b00;
    ahb_hsel <= $urandom_range(1);
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= $urandom_range(1);
    ahb_hsize <= 3'($urandom_range(3));
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
    ahb_hmastlock <= 1'b0;
  endfunction

  function automatic void present(bus_request_t request);
    address_request = request;
    address_busy = 1;
    ahb_htrans <= request.trans;
    ahb_hsel <= request.select;
    ahb_haddr <= request.address;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
    ahb_hburst <= request.trans == 2'b11 ? 3'b001 : 3'($urandom_range(1) ? 0 : 1);
    ahb_hprot <= 4'($urandom);
    ahb_hmastlock <= 1'b0;
  endfunction

  function automatic void present_next();
    if (bus_queue.size() != 0)
      present(bus_queue.pop_front());
    else begin
      address_busy = 0;
      drive_idle();
    end
  endfunction

  function automatic void apply_write(bus_request_t request, bus_result_t result);
    case (request.address)
      REG_CTRL: begin
        model.enable = request.wdata[0];
        if (!request.wdata[0] && close_at_cycle < 0)
          close_at_cycle = cycle + 3;
        if (request.wdata[0])
          close_at_cycle = -1;
      end
      REG_AGE_LIMIT: begin
        model.age_limit = request.wdata[14:0];
        model.age_limit_unknown = 0;
      end
      REG_STATUS:
        if (request.wdata[1])
          model.range_flag = 0;
      REG_RANGE_ERRORS:
        model.range_errors = 0;
      default:
        if (request.address >= REG_DESC) begin
          if (request.address[2])
            model.desc_write_high(int'(request.address[9:3]), request.wdata, result.t_address,
                                  result.t_done);
          else
            model.desc_write_low(request.wdata);
        end
    endcase
  endfunction

  function automatic void bus_effect(bus_request_t request, bus_result_t result);
    bit legal;
    string message;
    if (result.aborted || !request.select)
      return;
    legal = request.size == 3'd2 && valid_address(request.address);
    if (!legal) begin
      if (!result.error)
        fail($sformatf("%s of %03h with hsize %0d completed with OKAY, expected ERROR",
                       request.write ? "write" : "read", request.address, request.size));
      return;
    end
    if (result.error) begin
      if (!error_allowed(result.t_address, result.t_done))
        fail($sformatf("%s of %03h ended with ERROR outside a core reset",
                       request.write ? "write" : "read", request.address));
      if (request.write && request.address == REG_CTRL && !model.enable)
        enable_allowed = 0;
      return;
    end
    if (error_required(result.t_address, result.t_done))
      fail($sformatf("%s of %03h completed with OKAY while the core was in reset",
                     request.write ? "write" : "read", request.address));
    if (request.write)
      apply_write(request, result);
    else if (request.address >= REG_DESC) begin
      message = model.check_desc_word(int'(request.address[9:3]), request.address[2],
                                      result.t_address, result.rdata);
      if (message != "")
        fail(message);
    end
    else begin
      message = model.check_read(request.address, result.rdata, result.c_address, result.c_done,
                                 mbist_expect);
      if (message != "")
        fail(message);
    end
  endfunction

  function automatic void complete(bus_request_t request, bit aborted, bit error,
                                   bit [31:0] rdata);
    bus_result_t result;
    if (desc_write_open && request.write && request.address >= REG_DESC)
      desc_write_open = 0;
    result.rdata = rdata;
    result.error = error;
    result.aborted = aborted;
    result.t_address = data_t_address;
    result.t_done = $realtime;
    result.c_address = data_c_address;
    result.c_done = cycle;
    bus_effect(request, result);
    bus_results[request.tag] = result;
  endfunction

  always @(posedge hclk) begin
    bit hready_now;
    bit error_first_now;
    hclk_edge_time = $realtime;
    hready_now = ahb_hready === 1'b1;
    error_first_now = 0;
    if (hresetn !== 1'b1) begin
      // the reset is synchronous, so it shows from the first edge that samples it
      bus_reset_edges++;
      if (bus_checks_on && bus_reset_edges > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("ahb_hreadyout must be 1 and ahb_hresp OKAY while hresetn is low");
      if (data_busy) begin
        if (data_request.select && data_request.write && data_request.address >= REG_DESC &&
            data_request.address[2])
          model.desc_unknown(int'(data_request.address[9:3]), data_t_address, $realtime);
        complete(data_request, 1, 0, 32'h0);
      end
      if (address_busy)
        bus_queue.push_front(address_request);
      data_busy = 0;
      address_busy = 0;
      error_first = 0;
      other_slave_phase <= 1'b0;
      ahb_hwdata <= $urandom;
      if (!bus_reset_request) begin
        hresetn <= 1'b1;
        present_next();
      end
      else if (bus_reset_garbage) begin
        // a write the slave must not take while in reset
        ahb_htrans <= 2'b10;
        ahb_hsel <= 1'b1;
        ahb_haddr <= REG_AGE_LIMIT;
        ahb_hwrite <= 1'b1;
        ahb_hsize <= 3'd2;
        ahb_hwdata <= 32'h0000_7777;
      end
      else
        drive_idle();
    end
    else begin
      bus_reset_edges = 0;
      if (bus_checks_on) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("ahb_hreadyout or ahb_hresp is unknown");
        if (!data_busy || !data_request.select) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail("the slave is not ready with OKAY in a data phase that is not its own");
        end
        else if (!hready_now) begin
          if (ahb_hresp === 1'b1) begin
            if (error_first)
              fail("ERROR response holds ahb_hreadyout low for more than one cycle");
            error_first_now = 1;
          end
        end
        else begin
          if (ahb_hresp === 1'b1 && !error_first)
            fail("ERROR response without its first cycle");
          if (ahb_hresp !== 1'b1 && error_first)
            fail("ERROR response whose second cycle is OKAY");
        end
      end
      if (data_busy && hready_now)
        complete(data_request, 0, data_request.select && ahb_hresp === 1'b1, ahb_hrdata);
      if (bus_reset_request) begin
        // bus reset asserted in step with hclk; the transfer in flight is dropped
        hresetn <= 1'b0;
        if (hready_now) begin
          data_busy = address_busy;
          data_request = address_request;
          data_t_address = $realtime;
          data_c_address = cycle;
          address_busy = 0;
        end
        drive_idle();
      end
      else if (hready_now) begin
        data_busy = address_busy;
        data_request = address_request;
        data_t_address = $realtime;
        data_c_address = cycle;
        other_slave_phase <= address_busy && !address_request.select;
        ahb_hwdata <= address_busy && address_request.write ? address_request.wdata : $urandom;
        if (address_busy && address_request.select && address_request.write &&
            address_request.address == REG_CTRL && address_request.size == 3'd2 &&
            address_request.wdata[0])
          enable_allowed = 1;
        if (address_busy && address_request.select && address_request.write &&
            address_request.address >= REG_DESC) begin
          desc_write_open = 1;
          desc_write_time = $realtime;
        end
        present_next();
      end
      else if (error_first_now && address_busy) begin
        // the master drops the transfer behind an ERROR
        bus_queue.push_front(address_request);
        address_busy = 0;
        drive_idle();
      end
      error_first = error_first_now;
    end
    run_desc_checks(0);
  end

  // hclk-domain outputs change only right after an hclk edge
  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (bus_checks_on && $realtime != hclk_edge_time)
      fail($sformatf("an AHB output changed at %0.3f ns, away from the hclk edge", $realtime));

  task automatic bus_post(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                          input bit [2:0] size, input bit select, input bit [1:0] trans,
                          output int tag);
    bus_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.select = select;
    request.trans = trans;
    request.tag = bus_next_tag++;
    tag = request.tag;
    bus_queue.push_back(request);
  endtask

  task automatic bus_wait(input int tag, output bus_result_t result);
    int waited;
    waited = 0;
    while (!bus_results.exists(tag)) begin
      @(posedge hclk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("AHB access %0d has not completed after 4000 hclk cycles", tag));
        finish_bench();
      end
    end
    result = bus_results[tag];
    bus_results.delete(tag);
  endtask

  task automatic bus_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input bit [2:0] size, input bit select, output bus_result_t result);
    int tag;
    bus_post(write, address, wdata, size, select, 2'b10, tag);
    bus_wait(tag, result);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value, output bit error);
    bus_result_t result;
    bus_access(0, address, 32'h0, 3'd2, 1, result);
    value = result.rdata;
    error = result.error;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value, output bit error);
    bus_result_t result;
    bus_access(1, address, value, 3'd2, 1, result);
    error = result.error;
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] value);
    bit error;
    reg_read(address, value, error);
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] value);
    bit error;
    reg_write(address, value, error);
  endtask

  // retried while the core is coming out of reset
  task automatic write_reg_settled(input bit [11:0] address, input bit [31:0] value);
    bit error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_write(address, value, error);
      if (!error)
        return;
    end
    fail($sformatf("write of %03h still ends with ERROR after 40 attempts", address));
  endtask

  task automatic read_reg_settled(input bit [11:0] address, output bit [31:0] value);
    bit error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(address, value, error);
      if (!error)
        return;
    end
    fail($sformatf("read of %03h still ends with ERROR after 40 attempts", address));
  endtask

  // an access that must end with ERROR and leave every register as it was
  task automatic expect_bus_error(input bit write, input bit [11:0] address, input bit [2:0] size);
    bus_result_t result;
    bus_access(write, address, 32'($urandom), size, 1, result);
    if (!result.error)
      fail($sformatf("%s of %03h with hsize %0d did not end with ERROR",
                     write ? "write" : "read", address, size));
  endtask

  task automatic write_desc(input int id, input bit [63:0] value);
    write_reg(REG_DESC + 12'(8 * id), value[31:0]);
    write_reg(REG_DESC + 12'(8 * id + 4), value[63:32]);
  endtask

  task automatic set_enable(input bit enable);
    write_reg(REG_CTRL, {31'b0, enable});
  endtask

  task automatic flush();
    write_reg(REG_CTRL, {30'b0, 1'b1, model.enable});
    flush_cycle = cycle;
  endtask

  // ------------------------------------------------------------------
  // TAP driver
  // ------------------------------------------------------------------

  bit [3:0] tap_instruction = IR_IDCODE;
  bit tap_in_reset = 1'b1;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Test-Logic-Reset to Run-Test/Idle after a TRST pulse
  task automatic tap_leave_reset();
    bit tdo;
    if (tap_in_reset) begin
      tap_step(0, 0, tdo);
      tap_instruction = IR_IDCODE;
    end
    tap_in_reset = 0;
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_instruction = IR_IDCODE;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input bit [3:0] code);
    bit tdo;
    bit [3:0] captured;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if ($isunknown(captured) || captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
    tap_instruction = code;
  endtask

  task automatic tap_dr(input bit [31:0] data, input int length, output bit [31:0] captured);
    bit tdo;
    logic [31:0] seen;
    seen = '0;
    tap_leave_reset();
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], tdo);
      seen[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if ($isunknown(seen))
      fail($sformatf("tap_tdo is unknown while shifting a data register under instruction %b",
                     tap_instruction));
    captured = seen;
  endtask

  task automatic check_idcode();
    bit [31:0] captured;
    tap_leave_reset();
    if (tap_instruction != IR_IDCODE)
      tap_ir(IR_IDCODE);
    tap_dr(32'h0, 32, captured);
    if (captured != IDCODE)
      fail($sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE));
  endtask

  task automatic check_bypass();
    bit [31:0] captured;
    bit [31:0] pattern;
    tap_ir(IR_BYPASS);
    pattern = $urandom;
    tap_dr(pattern, 9, captured);
    if (captured[8:0] != {pattern[7:0], 1'b0})
      fail($sformatf("BYPASS shifted out %09b for %08b", captured[8:0], pattern[7:0]));
  endtask

  task automatic mbist_select(input int macro);
    bit [31:0] captured;
    tap_ir(IR_MBIST_SELECT);
    tap_dr(macro, 5, captured);
    tap_dr(macro, 5, captured);
    if (captured[4:0] != 5'(macro))
      fail($sformatf("MBIST_SELECT captures %0d after selecting %0d", captured[4:0], macro));
  endtask

  task automatic mbist_start();
    bit [31:0] captured;
    tap_ir(IR_MBIST_START);
    tap_dr(32'h1, 1, captured);
  endtask

  task automatic mbist_status(output bit [15:0] status);
    bit [31:0] captured;
    tap_leave_reset();
    if (tap_instruction != IR_MBIST_STATUS)
      tap_ir(IR_MBIST_STATUS);
    tap_dr(32'h0, 16, captured);
    status = captured[15:0];
    if (status[15:12] != 0)
      fail($sformatf("MBIST_STATUS bits 15:12 read %b", status[15:12]));
  endtask

  // The time is read into a variable first, since in $rtoi Verilator
  // truncates $realtime to whole ns
  function automatic int time_ps();
    realtime now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  // A one-bit MBIST_START scan of 1 from Run-Test/Idle. With update_at
  // given, the low phase just before Select-DR is stretched so that the edge
  // into Update-DR falls at that time to the picosecond. An earlier stretch
  // would also delay the previous request, which the TAP may raise two edges
  // after its own Update-DR.
  task automatic mbist_start_at(input realtime update_at, output realtime update_time);
    bit tdo;
    int period_ps;
    int select_ps;
    tap_leave_reset();
    if (tap_instruction != IR_MBIST_START)
      tap_ir(IR_MBIST_START);
    period_ps = $rtoi(tck_period_ns * 1000.0 + 0.5);
    select_ps = $rtoi(update_at * 1000.0 + 0.5) - 4 * period_ps;
    if (update_at > 0.0) begin
      if (select_ps - time_ps() < period_ps) begin
        fail($sformatf("an MBIST_START scan from %0.3f ns cannot reach Update-DR at %0.3f ns",
                       $realtime, update_at));
        finish_bench();
      end
      while (select_ps - time_ps() >= 2 * period_ps)
        tap_step(0, 0, tdo);
      tck_stretch_ns = real'(select_ps - time_ps() - period_ps) / 1000.0;
      @(negedge tck);
      tap_tms = 1'b1;
      tap_tdi = 1'b0;
      @(posedge tck);
    end
    else
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 1, tdo);
    tap_step(1, 0, tdo);
    update_time = $realtime;
    tap_step(0, 0, tdo);
    if (update_at > 0.0 && (update_time * 1000.0 - real'(select_ps + 4 * period_ps) > 0.5 ||
                            update_time * 1000.0 - real'(select_ps + 4 * period_ps) < -0.5)) begin
      fail($sformatf("MBIST_START reached Update-DR at %0.3f ns, not at %0.3f ns", update_time,
                     update_at));
      finish_bench();
    end
  endtask

  // MBIST_STATUS scans until busy is 0 and done is 1, or for limit clk cycles.
  // ran tells that a scan saw a run going on with refused 0.
  task automatic mbist_poll(input longint limit, output bit [15:0] status, output bit ran,
                            output int scans);
    longint start;
    start = cycle;
    ran = 0;
    scans = 0;
    forever begin
      mbist_status(status);
      scans++;
      if (status[0] && !status[3])
        ran = 1;
      if ((status[1] && !status[0]) || cycle - start > limit)
        return;
    end
  endtask

  // ------------------------------------------------------------------
  // traffic
  // ------------------------------------------------------------------

  int unsigned serial = 0;

  // Value 0 is a scrambled serial number, unique in the run, so it keys the
  // scoreboard. Every other field is random.
  function automatic bit [150:0] make_record(int id);
    bit [31:0] key;
    serial++;
    key = serial * 32'h9E37_79B1;
    key = key ^ (key >> 15);
    return {7'(id), 16'($urandom), $urandom, $urandom, $urandom, key};
  endfunction

  function automatic int slice_id(int slice, int local_id);
    return 4 * local_id + slice;
  endfunction

  function automatic int random_in_range_id();
    return slice_id($urandom_range(3), $urandom_range(model.ids_per_slice - 1));
  endfunction

  function automatic int random_out_of_range_id();
    return slice_id($urandom_range(3), $urandom_range(31, model.ids_per_slice));
  endfunction

  function automatic void send(int port, int id);
    port_queue[port].push_back(make_record(id));
  endfunction

  function automatic int queued_records();
    return port_queue[0].size() + port_queue[1].size() + port_queue[2].size() +
           port_queue[3].size();
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ports_empty(input int limit);
    int waited;
    waited = 0;
    while (queued_records() != 0 || susp_valid != 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d records still wait at the suspend ports after %0d cycles",
                       queued_records(), limit));
        finish_bench();
      end
    end
  endtask

  task automatic write_descriptors(input int ids[$]);
    foreach (ids[i])
      write_desc(ids[i], {$urandom, $urandom});
  endtask

  // Flush with launch free, then wait for STATUS.busy to fall. Every record
  // must have left by then, and the counters must match the model exactly.
  // 1500 cycles is enough to pop and launch four full slices.
  task automatic drain_and_check();
    bit [31:0] value;
    longint start;
    ready_mode = READY_ALWAYS;
    wait_ports_empty(40000);
    wait_cycles(300);
    flush();
    start = cycle;
    forever begin
      read_reg(REG_STATUS, value);
      if (!value[0])
        break;
      if (cycle - start > 1500) begin
        fail($sformatf("STATUS.busy still 1 %0d cycles after a flush, %0d records held",
                       cycle - start, model.held_count()));
        return;
      end
      wait_cycles(20);
    end
    wait_cycles(40);
    run_desc_checks(1);
    if (model.held_count() != 0)
      fail($sformatf("STATUS.busy is 0 but %0d accepted records were never launched",
                     model.held_count()));
    read_reg(REG_RECORDS, value);
    if (value != model.records)
      fail($sformatf("RECORDS reads %0d after the drain, expected %0d", value, model.records));
    read_reg(REG_WAVES, value);
    if (value != model.waves)
      fail($sformatf("WAVES reads %0d after the drain, expected %0d", value, model.waves));
    read_reg(REG_RANGE_ERRORS, value);
    if (value != model.range_errors)
      fail($sformatf("RANGE_ERRORS reads %0d after the drain, expected %0d", value,
                     model.range_errors));
    read_reg(REG_STATUS, value);
    read_reg(REG_CTRL, value);
    read_reg(REG_AGE_LIMIT, value);
  endtask

  // every record accepted by a cycle must leave within a limit
  task automatic wait_launched(input longint last_cycle, input int limit);
    longint start;
    start = cycle;
    while (held_accepted_by(last_cycle) != 0) begin
      @(posedge clk);
      if (cycle - start == limit) begin
        fail($sformatf("%0d records accepted by cycle %0d still held %0d cycles later",
                       held_accepted_by(last_cycle), last_cycle, limit));
        return;
      end
    end
    $display("[%0.3f ns] records accepted by cycle %0d left within %0d cycles", $realtime,
             last_cycle, cycle - start);
  endtask

  function automatic void print_wave_sizes();
    string line;
    line = "";
    for (int size = 1; size <= WAVE_LANES; size++)
      if (wave_size_count[size] != 0)
        line = {line, $sformatf(" %0d:%0d", size, wave_size_count[size])};
    $display("[%0.3f ns] wave sizes (lanes:waves)%s", $realtime, line);
  endfunction

  task automatic start_window(input int from_now, input int length);
    window_state = 0;
    window_from = cycle + from_now;
    window_to = window_from + length;
    window_records = 0;
    window_lanes = 0;
    window_waves = 0;
    window_full_waves = 0;
    window_full_beats = 0;
    window_pending_lanes = 0;
  endtask

  task automatic wait_window(input int limit);
    int waited;
    waited = 0;
    while (window_state != 2) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("measurement window did not close within %0d cycles", limit));
        finish_bench();
      end
    end
  endtask

  // a pulse on rst_n alone, at a phase within the clk period
  task automatic core_reset_pulse(input int low_cycles, input real fall_phase,
                                  input real rise_phase);
    @(posedge clk);
    #(fall_phase);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    error_window_from.push_back(reset_fall_time);
    error_window_to.push_back(1.0e12);
    repeat (low_cycles) @(posedge clk);
    #(rise_phase);
    rst_n = 1'b1;
    while (core_in_reset)
      @(posedge clk);
  endtask

  function automatic real random_phase();
    return clk_period_ns * real'($urandom_range(95, 5)) / 100.0;
  endfunction

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  // 16 active IDs per slice, staggered, and port K aimed at slice (K + t) mod 4
  task automatic run_workload();
    int issued [4];
    int ids[$];
    int cycles;
    real records_per_cycle;
    real lanes_per_cycle;
    real beats_per_wave;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 16; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    cycles = 5200;
    issued = '{0, 0, 0, 0};
    for (int t = 0; t < cycles; t++)
      for (int port = 0; port < 4; port++) begin
        int slice;
        int local_id;
        int n;
        slice = (port + t) % 4;
        n = issued[slice]++;
        if (n < 240) begin
          // ID i first gets 2i records
          int i;
          i = 1;
          while (n >= i * (i + 1))
            i++;
          local_id = i;
        end
        else
          local_id = (n - 240) % 16;
        send(port, slice_id(slice, local_id));
      end
    set_enable(1);
    start_window(1200, 3000);
    wait_window(8000);
    records_per_cycle = real'(window_records) / real'(window_last - window_first + 1);
    lanes_per_cycle = real'(window_lanes) / real'(window_last - window_first + 1);
    beats_per_wave = window_full_waves == 0 ? 0.0 :
                     real'(window_full_beats) / real'(window_full_waves);
    $display("[%0.3f ns] window of %0d cycles (%0.3f to %0.3f ns): %0d records, %0d lanes, %0d waves, %0d full",
             $realtime, window_last - window_first + 1, window_first_time, window_last_time,
             window_records, window_lanes, window_waves, window_full_waves);
    $display("FIGURE suspend_records_per_cycle %0.4f", records_per_cycle);
    $display("FIGURE launch_lanes_per_cycle %0.4f", lanes_per_cycle);
    $display("FIGURE beats_per_full_wave %0.4f", beats_per_wave);
    $display("FIGURE workload_window_start_ns %0.3f", window_first_time);
    $display("FIGURE workload_window_end_ns %0.3f", window_last_time);
    if (window_full_waves == 0)
      fail("no full wave in the measurement window");

    // the bounds of the Performance section; one idle launch cycle misses the second
    if (window_records < 4 * (window_last - window_first + 1))
      fail($sformatf("%0d records accepted in a window of %0d cycles, fewer than four per cycle",
                     window_records, window_last - window_first + 1));
    if (window_lanes < 4 * (window_last - window_first + 1))
      fail($sformatf("%0d lanes launched in a window of %0d cycles, fewer than four per cycle",
                     window_lanes, window_last - window_first + 1));
    if (window_full_beats > WAVE_BEATS * window_full_waves)
      fail($sformatf("%0d full waves took %0d beats, more than eight each", window_full_waves,
                     window_full_beats));
    drain_and_check();
    print_wave_sizes();
  endtask

  // uniformly random IDs over all 128, reported only
  task automatic run_all_ids();
    int ids[$];
    for (int id = 0; id < 128; id += 3)
      ids.push_back(id);
    write_descriptors(ids);
    for (int n = 0; n < 2500; n++)
      for (int port = 0; port < 4; port++)
        send(port, $urandom_range(127));
    set_enable(1);
    start_window(800, 2200);
    wait_window(8000);
    $display("[%0.3f ns] window of %0d cycles: %0d records, %0d lanes, %0d waves",
             $realtime, window_last - window_first + 1, window_records, window_lanes,
             window_waves);
    $display("FIGURE random_records_per_cycle %0.4f",
             real'(window_records) / real'(window_last - window_first + 1));
    $display("FIGURE random_lanes_per_cycle %0.4f",
             real'(window_lanes) / real'(window_last - window_first + 1));
    $display("FIGURE random_mean_wave_size %0.4f",
             window_waves == 0 ? 0.0 : real'(window_lanes) / real'(window_waves));
    drain_and_check();
    print_wave_sizes();
  endtask

  // most records to one slice, then to one ID, then one port alone changing slice
  task automatic run_skew();
    int ids[$];
    longint start;
    for (int id = 0; id < 64; id++)
      ids.push_back(id);
    write_descriptors(ids);
    set_enable(1);

    // one slice
    start = cycle;
    for (int n = 0; n < 500; n++)
      for (int port = 0; port < 4; port++)
        send(port, $urandom_range(99) < 85 ? slice_id(0, $urandom_range(15)) :
                   random_in_range_id());
    wait_ports_empty(20000);
    $display("FIGURE skew_slice_records_per_cycle %0.4f", 2000.0 / real'(cycle - start));

    // one ID
    start = cycle;
    for (int n = 0; n < 500; n++)
      for (int port = 0; port < 4; port++)
        send(port, $urandom_range(99) < 80 ? 9 : random_in_range_id());
    wait_ports_empty(20000);
    $display("FIGURE skew_id_records_per_cycle %0.4f", 2000.0 / real'(cycle - start));

    // port 0 alone, back to back, a new slice every record
    for (int n = 0; n < 600; n++)
      send(0, slice_id(n % 4, (n / 4) % 12));
    wait_ports_empty(20000);
    drain_and_check();
    print_wave_sizes();
  endtask

  task automatic run_backpressure();
    int ids[$];
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 10; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 300);
    set_enable(1);

    // random ready
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int n = 0; n < 400; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    wait_ports_empty(20000);

    // ready only after valid
    ready_mode = READY_AFTER_VALID;
    ready_percent = 70;
    for (int n = 0; n < 400; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    wait_ports_empty(20000);
    wait_cycles(600);

    // long stalls
    for (int n = 0; n < 400; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    for (int burst = 0; burst < 6; burst++) begin
      ready_mode = READY_NEVER;
      wait_cycles($urandom_range(300, 100));
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_cycles($urandom_range(150, 50));
    end
    ready_mode = READY_AFTER_VALID;
    ready_percent = 50;
    wait_ports_empty(20000);
    drain_and_check();
    print_wave_sizes();
  endtask

  task automatic run_age_flush();
    bit [31:0] value;
    int ids[$];
    int every_id[$];
    int order[$];
    longint previous;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 4; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    for (int id = 0; id < 4 * model.ids_per_slice; id++)
      every_id.push_back(id);

    // nothing closes below 32 records with a long age limit, until a flush,
    // with a list open on every ID
    write_reg(REG_AGE_LIMIT, 32'h7FFF);
    set_enable(1);
    expect_no_launch = 1;
    foreach (every_id[i]) begin
      int count;
      count = $urandom_range(6, 1);
      for (int n = 0; n < count; n++)
        send($urandom_range(3), every_id[i]);
    end
    wait_ports_empty(4000);
    wait_cycles(1500);
    read_reg(REG_STATUS, value);
    if (!value[0])
      fail("STATUS.busy is 0 with records queued");
    expect_no_launch = 0;
    previous = model.total_waves;
    flush();
    wait_launched(flush_cycle, 1500);
    if (model.total_waves - previous != every_id.size())
      fail($sformatf("flush of %0d open lists launched %0d waves", every_id.size(),
                     model.total_waves - previous));

    // A flush closes the lists that are open at that moment, also while full
    // lists wait ahead of them with launch stalled. A record that arrives later
    // joins a list that is still waiting, or starts a new one, which must wait
    // for its own reason to close.
    age_lower_check = 1;
    ready_mode = READY_NEVER;
    for (int slice = 0; slice < 4; slice++) begin
      for (int local_id = 1; local_id <= 5; local_id++)
        for (int n = 0; n < WAVE_LANES; n++)
          send(slice, slice_id(slice, local_id));
      for (int n = 0; n < 31; n++) begin
        send(slice, slice_id(slice, 16));
        send(slice, slice_id(slice, 30));
      end
      for (int n = 0; n < 3; n++) begin
        send(slice, slice_id(slice, 0));
        send(slice, slice_id(slice, 15));
      end
    end
    wait_ports_empty(4000);
    wait_cycles(100);
    flush();
    wait_cycles(50);
    for (int slice = 0; slice < 4; slice++) begin
      send(slice, slice_id(slice, 15));
      send(slice, slice_id(slice, 16));
      send(slice, slice_id(slice, 30));
      send(slice, slice_id(slice, 30));
    end
    wait_ports_empty(2000);
    wait_cycles(50);
    ready_mode = READY_ALWAYS;
    wait_launched(flush_cycle, 2000);
    wait_cycles(300);
    age_lower_check = 0;

    // light traffic on every ID, closed by the age limit only
    write_reg(REG_AGE_LIMIT, 150);
    flush();
    wait_launched(cycle, 1500);
    age_lower_check = 1;
    for (int pass = 0; pass < 2; pass++) begin
      order = every_id;
      order.shuffle();
      foreach (order[i]) begin
        int count;
        count = $urandom_range(9) == 0 ? $urandom_range(4, 2) : 1;
        for (int n = 0; n < count; n++)
          send($urandom_range(3), order[i]);
        wait_cycles($urandom_range(16, 2));
      end
    end
    wait_ports_empty(2000);
    previous = cycle;
    while (model.held_count() != 0) begin
      @(posedge clk);
      if (cycle - previous > 150 + 200) begin
        fail($sformatf("%0d records not launched by the age limit", model.held_count()));
        break;
      end
    end
    age_lower_check = 0;
    read_reg(REG_STATUS, value);

    // a full list every 32 cycles on ID 0 must not starve ID 4 of the same slice
    write_reg(REG_AGE_LIMIT, 200);
    for (int n = 0; n < 1600; n++)
      send(0, 0);
    wait_cycles(100);
    watch_id = 4;
    watch_latency = -1;
    send(1, 4);
    wait_cycles(700);
    // one full list of ID 0 may be popping when ID 4 comes of age
    if (watch_latency < 0)
      fail("the over-age record of ID 4 was not launched beside a steady stream to ID 0");
    else if (watch_latency > 200 + 64 + 16 + 32)
      fail($sformatf("the over-age record of ID 4 waited %0d cycles beside a steady stream to ID 0",
                     watch_latency));
    else
      $display("[%0.3f ns] over-age record of ID 4 launched %0d cycles after acceptance (age limit 200)",
               $realtime, watch_latency);
    $display("FIGURE starved_wave_latency_cycles %0d", watch_latency);
    watch_id = -1;
    wait_ports_empty(4000);

    // flush under light traffic
    write_reg(REG_AGE_LIMIT, 32'h7FFF);
    for (int n = 0; n < 40; n++)
      send($urandom_range(3), ids[$urandom_range(ids.size() - 1)]);
    wait_ports_empty(2000);
    drain_and_check();
    print_wave_sizes();
  endtask

  localparam int SQUEEZE_FILL = 472;

  // Fill one bank of a slice as far as hold lets it. Paced pushes alternate
  // between the banks, so a list of local ID 0 made of every other record sits
  // wholly in the other bank. With launch stopped the pressure rule picks that
  // list and holds it until launch resumes. A flood from all four ports then
  // arrives while it pops, so every push goes to the squeezed bank, the
  // records in flight when hold rises included. When the list is done, hold
  // is up for one short bank with no list full or over age.
  task automatic squeeze_bank(input int slice, input int bank);
    ready_mode = READY_NEVER;

    // two one-record waves take the slice's launch credits
    send(0, slice_id(slice, 1));
    send(0, slice_id(slice, 2));
    wait_ports_empty(100);
    wait_cycles(10);
    flush();
    wait_cycles(100);

    // paced fill, three cycles apart so that each push sees the last one counted
    for (int n = 0; n < SQUEEZE_FILL; n++) begin
      int local_id;
      local_id = n < 62 && n % 2 != bank ? 0 : 1 + n % (model.ids_per_slice - 1);
      send(0, slice_id(slice, local_id));
      wait_cycles(3);
    end
    wait_cycles(20);

    // flood while the long list pops
    for (int n = 0; n < 128; n++)
      send(n % 4, slice_id(slice, 1 + n % (model.ids_per_slice - 1)));
    ready_mode = READY_ALWAYS;
    wait_ports_empty(4000);
    flush();
    wait_launched(cycle, 2000);
  endtask

  task automatic run_storage_full();
    int ids[$];
    int active;
    longint start;
    active = model.ids_per_slice;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < active; local_id += 2)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 32'h7FFF);
    set_enable(1);

    // A slice stops taking records only while a bank is nearly full, so with
    // launch stalled it takes at least 500 before its ports stall. The rounds
    // repeat on each slice, because a record that is never freed shows only as
    // a shortfall.
    for (int round = 0; round < 8; round++) begin
      int slice;
      longint accepted_before;
      slice = round % 4;
      accepted_before = model.total_accepted;
      ready_mode = READY_NEVER;
      for (int n = 0; n < 640; n++)
        send(n % 4, slice_id(slice, n % 32));
      start = cycle;
      while (!(ready_low_run[0] > 100 && ready_low_run[1] > 100 && ready_low_run[2] > 100 &&
               ready_low_run[3] > 100)) begin
        @(posedge clk);
        if (cycle - start > 3000) begin
          fail($sformatf("the suspend ports did not stall on slice %0d with launch stopped", slice));
          break;
        end
      end
      $display("[%0.3f ns] slice %0d took %0d records before its ports stalled", $realtime, slice,
               model.total_accepted - accepted_before);
      if (model.total_accepted - accepted_before < 500)
        fail($sformatf("slice %0d stopped taking records after %0d, fewer than 500", slice,
                       model.total_accepted - accepted_before));
      ready_mode = READY_ALWAYS;
      wait_ports_empty(4000);
      flush();
      wait_launched(cycle, 2000);
    end

    // each bank of each slice squeezed in turn
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < 2; bank++)
        squeeze_bank(slice, bank);

    // Under storage pressure a slice takes its fullest list. The large lists
    // are complete before the pressure starts, and they are sized so that
    // each pick is decided by a different part of the slice's comparison.
    begin
      int sizes [32];
      int large_ids [6] = '{31, 28, 20, 10, 11, 21};
      int arrivals[$];
      longint waves_before [4];
      sizes = '{default: 15};
      sizes[31] = 31;
      sizes[28] = 30;
      sizes[20] = 29;
      sizes[10] = 27;
      sizes[11] = 24;
      sizes[21] = 5;
      foreach (large_ids[i])
        for (int n = 0; n < sizes[large_ids[i]]; n++)
          arrivals.push_back(large_ids[i]);
      for (int n = 0; n < 15; n++)
        for (int local_id = 0; local_id < 32; local_id++)
          if (!(local_id inside {large_ids}))
            arrivals.push_back(local_id);
      for (int slice = 0; slice < 4; slice++)
        waves_before[slice] = slice_waves[slice];
      ready_mode = READY_NEVER;
      fullest_check = 1;
      for (int n = 0; n < arrivals.size(); n++)
        for (int port = 0; port < 4; port++)
          send(port, slice_id((port + n) % 4, arrivals[n]));
      wait_ports_empty(4000);
      wait_cycles(50);
      ready_mode = READY_ALWAYS;
      wait_cycles(1500);
      fullest_check = 0;
      for (int slice = 0; slice < 4; slice++)
        if (slice_waves[slice] == waves_before[slice])
          fail($sformatf("storage pressure launched no wave from slice %0d", slice));
      flush();
      wait_launched(cycle, 2000);
    end

    ready_mode = READY_NEVER;
    for (int n = 0; n < 1500; n++)
      for (int port = 0; port < 4; port++)
        send(port, slice_id((port + n) % 4, $urandom_range(active - 1)));
    start = cycle;
    while (!(ready_low_run[0] > 200 && ready_low_run[1] > 200 && ready_low_run[2] > 200 &&
             ready_low_run[3] > 200)) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail("the suspend ports did not stall with launch stopped");
        break;
      end
    end
    $display("[%0.3f ns] ports stalled with %0d records held and launch stopped",
             $realtime, model.held_count());
    $display("FIGURE storage_full_records_held %0d", model.held_count());
    if (model.held_count() > 4 * (512 + 64) + 8 + 16)
      fail($sformatf("%0d records held, more than storage allows", model.held_count()));
    wait_cycles(500);

    // launch resumes; traffic goes on and must keep flowing
    ready_mode = READY_ALWAYS;
    start = cycle;
    $display("[%0.3f ns] launch resumes with %0d records still to send", $realtime,
             queued_records());
    wait_ports_empty(20000);
    $display("[%0.3f ns] suspend queues empty %0d cycles after launch resumed", $realtime,
             cycle - start);
    for (int n = 0; n < 600; n++)
      for (int port = 0; port < 4; port++)
        send(port, random_in_range_id());
    for (int burst = 0; burst < 3; burst++) begin
      ready_mode = READY_NEVER;
      wait_cycles(800);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait_cycles(300);
    end
    drain_and_check();
    print_wave_sizes();
  endtask

  task automatic desc_rewrite(input int id);
    write_desc(id, {$urandom, $urandom});
  endtask

  task automatic run_descriptors();
    int ids[$];
    bit [31:0] value;
    bus_result_t result;
    int tags[$];
    bit traffic_done;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 6; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 120);
    set_enable(1);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int port = 0; port < 4; port++)
      idle_percent[port] = 30;
    for (int n = 0; n < 700; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);

    traffic_done = 0;
    fork
      begin
        wait_ports_empty(30000);
        traffic_done = 1;
      end
      begin
        for (int burst = 0; burst < 8; burst++) begin
          wait_cycles($urandom_range(400, 200));
          ready_mode = READY_NEVER;
          wait_cycles($urandom_range(120, 40));
          ready_mode = READY_RANDOM;
        end
      end
      begin
        while (!traffic_done) begin
          int id;
          int pick;
          id = ids[$urandom_range(ids.size() - 1)];
          pick = $urandom_range(99);
          if (pick < 40)
            desc_rewrite(id);
          else if (pick < 60)
            read_reg(REG_DESC + 12'(8 * id + 4 * $urandom_range(1)), value);
          else if (pick < 70)
            read_reg(12'(4 * $urandom_range(3, 5)), value);
          else if (pick < 76) begin
            // a 64-bit descriptor as a two-beat incrementing burst
            int tag;
            bus_result_t first;
            tags.delete();
            bus_post(1, REG_DESC + 12'(8 * id), $urandom, 3'd2, 1, 2'b10, tag);
            tags.push_back(tag);
            bus_post(1, REG_DESC + 12'(8 * id + 4), $urandom, 3'd2, 1, 2'b11, tag);
            tags.push_back(tag);
            bus_wait(tags[0], first);
            bus_wait(tags[1], result);
            if (first.error || result.error)
              fail("burst write of a descriptor ended with ERROR");
          end
          else if (pick < 82) begin
            // the staging register is shared by all IDs
            int other;
            other = ids[$urandom_range(ids.size() - 1)];
            write_reg(REG_DESC + 12'(8 * id), $urandom);
            write_reg(REG_DESC + 12'(8 * other + 4), $urandom);
            read_reg(REG_DESC + 12'(8 * other), value);
          end
          else if (pick < 88) begin
            // illegal accesses change nothing
            case ($urandom_range(6))
              0: expect_bus_error(1, REG_CTRL, 3'd1);
              1: expect_bus_error(0, REG_INFO, 3'd0);
              2: expect_bus_error(1, REG_AGE_LIMIT, 3'd3);
              3: expect_bus_error(1, 12'h006, 3'd2);
              4: expect_bus_error(0, 12'h01C, 3'd2);
              5: expect_bus_error(1, 12'h800 + 12'(4 * $urandom_range(511)), 3'd2);
              default: expect_bus_error(1, 12'h020 + 12'(4 * $urandom_range(247)), 3'd2);
            endcase
            read_reg(REG_CTRL, value);
            read_reg(REG_AGE_LIMIT, value);
          end
          else if (pick < 94) begin
            // writes to read-only registers are ignored
            write_reg(12'(4 * ($urandom_range(2) == 0 ? 0 : $urandom_range(6, 5))), $urandom);
            read_reg(REG_INFO, value);
            read_reg(REG_RECORDS, value);
            read_reg(REG_WAVES, value);
          end
          else begin
            // a transfer to another slave
            bus_access(1, REG_CTRL, 32'h0, 3'd2, 0, result);
            bus_access(1, REG_AGE_LIMIT, 32'h5, 3'd2, 0, result);
            read_reg(REG_CTRL, value);
            read_reg(REG_AGE_LIMIT, value);
          end
        end
      end
    join
    for (int port = 0; port < 4; port++)
      idle_percent[port] = 0;
    ready_mode = READY_ALWAYS;
    wait_cycles(400);

    // range errors, with the block quiet
    if (model.ids_per_slice < 32) begin
      for (int n = 0; n < 7; n++)
        send(n % 4, random_out_of_range_id());
      wait_ports_empty(2000);
      wait_cycles(20);
      read_reg(REG_RANGE_ERRORS, value);
      if (value != 7)
        fail($sformatf("RANGE_ERRORS reads %0d after 7 out-of-range records", value));
      read_reg(REG_STATUS, value);
      if (!value[1])
        fail("STATUS range error bit is 0 after out-of-range records");
      write_reg(REG_STATUS, 32'hFFFF_FFFD);
      read_reg(REG_STATUS, value);
      write_reg(REG_STATUS, 32'h0000_0002);
      read_reg(REG_STATUS, value);
      if (value[1])
        fail("STATUS range error bit survives a write of 1");
      read_reg(REG_RANGE_ERRORS, value);
      write_reg(REG_RANGE_ERRORS, $urandom);
      read_reg(REG_RANGE_ERRORS, value);
      read_reg(REG_STATUS, value);
    end
    else
      $display("[%0.3f ns] IDS_PER_SLICE is 32, so every ID is in range", $realtime);

    // fields that are not listed read 0
    write_reg(REG_CTRL, 32'hFFFF_FFFD);
    read_reg(REG_CTRL, value);
    write_reg(REG_AGE_LIMIT, 32'hFFFF_0100);
    read_reg(REG_AGE_LIMIT, value);
    write_reg(REG_STATUS, 32'hFFFF_FFFD);
    read_reg(REG_STATUS, value);
    drain_and_check();
    print_wave_sizes();
  endtask

  // Memory faults from +mbist_fault=PATH:ADDRESS:BIT:VALUE[:AGGRESSOR],...,
  // the list that the macro models inject. PATH is the end of a wrapper's
  // instance name, so one entry can name the same macro in every slice.
  typedef struct {
    int macro;
    int address;
    int bit_index;
    bit value;
    int aggressor;
  } memory_fault_t;

  memory_fault_t memory_faults[$];

  function automatic string macro_path(int macro);
    string parts [4] = '{"u_state0", "u_state1", "u_link0", "u_link1"};
    if (macro < 12)
      return $sformatf("dut.u_lq_g%0d_%0d", macro / 3, macro % 3);
    if (macro == 12)
      return "dut.u_desc";
    return $sformatf("dut.u_slice%0d.%s", (macro - 13) / 4, parts[(macro - 13) % 4]);
  endfunction

  function automatic bit path_ends_with(string path, string suffix);
    if (suffix.len() == 0 || suffix.len() > path.len())
      return 0;
    if (path.substr(path.len() - suffix.len(), path.len() - 1) != suffix)
      return 0;
    return path.len() == suffix.len() || path[path.len() - suffix.len() - 1] == ".";
  endfunction

  function automatic void read_memory_faults();
    string list;
    string part [5];
    int parts;
    bit named;
    memory_fault_t fault;
    if (!$value$plusargs("mbist_fault=%s", list))
      return;
    list = {list, ","};
    parts = 0;
    part[0] = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        if (parts != 3 && parts != 4) begin
          fail($sformatf("cannot read the fault '%s:%s' of +mbist_fault", part[0], part[1]));
          return;
        end
        named = 0;
        for (int macro = 0; macro < 29; macro++)
          if (path_ends_with(macro_path(macro), part[0])) begin
            fault.macro = macro;
            fault.address = part[1].atoi();
            fault.bit_index = part[2].atoi();
            fault.value = part[3].atoi();
            fault.aggressor = parts == 4 ? part[4].atoi() : -1;
            memory_faults.push_back(fault);
            named = 1;
          end
        if (!named)
          fail($sformatf("+mbist_fault names no macro with '%s'", part[0]));
        parts = 0;
        part[0] = "";
      end
      else if (list[i] == ":" && parts < 4) begin
        parts++;
        part[parts] = "";
      end
      else
        part[parts] = {part[parts], list.substr(i, i)};
    end
  endfunction

  // The first failing address that March C- must report for a macro, or -1
  // when it must pass. Only the faulty bits are followed, since every other
  // bit reads back what was last written.
  function automatic int march_first_fail(int macro);
    memory_fault_t faults[$];
    bit stored[int];
    int words;
    faults = memory_faults.find(fault) with (fault.macro == macro);
    if (faults.size() == 0)
      return -1;
    words = macro_words(macro);

    // w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
    for (int element = 0; element < 6; element++)
      for (int step = 0; step < words; step++) begin
        int address;
        address = (element == 3 || element == 4) ? words - 1 - step : step;
        if (element != 0) begin
          bit expected;
          expected = element == 2 || element == 4;
          foreach (faults[i])
            if (faults[i].address == address) begin
              bit seen;
              seen = faults[i].aggressor < 0 ? faults[i].value :
                     stored[256 * address + faults[i].bit_index];
              if (seen != expected)
                return address;
            end
        end
        if (element != 5) begin
          bit written;
          written = element == 1 || element == 3;
          foreach (faults[i])
            if (faults[i].address == address)
              stored[256 * address + faults[i].bit_index] = written;
          foreach (faults[i])
            if (faults[i].aggressor == address && written)
              stored[256 * faults[i].address + faults[i].bit_index] = faults[i].value;
        end
      end
    return -1;
  endfunction

  // status of a finished run against the faults of its macro
  function automatic void check_mbist_result(int macro, bit [15:0] status);
    int expected;
    expected = march_first_fail(macro);
    if (status[3] || status[0] || !status[1])
      fail($sformatf("MBIST status %04h on macro %0d, expected done", status, macro));
    else if (expected < 0 && (status[2] || status[11:4] != 0))
      fail($sformatf("MBIST reports a failure on macro %0d at address %0d (status %04h)", macro,
                     status[11:4], status));
    else if (expected >= 0 && !status[2])
      fail($sformatf("MBIST passes macro %0d, where March C- must fail first at address %0d",
                     macro, expected));
    else if (expected >= 0 && status[11:4] != expected)
      fail($sformatf("MBIST reports address %0d as the first failure on macro %0d, expected %0d",
                     status[11:4], macro, expected));
  endfunction

  task automatic mbist_run(input int macro);
    bit [15:0] status;
    longint start;
    int limit;
    mbist_select(macro);
    mbist_start();
    start = cycle;
    limit = 30 * macro_words(macro) + 1000;
    repeat (5) @(posedge tck);
    forever begin
      mbist_status(status);
      if (status[1] && !status[0])
        break;
      if (status[3])
        fail($sformatf("MBIST start on macro %0d was refused with the block idle", macro));
      if (cycle - start > limit) begin
        fail($sformatf("MBIST run on macro %0d not done after %0d cycles", macro, limit));
        return;
      end
    end
    $display("[%0.3f ns] MBIST macro %0d: status %04h after %0d cycles", $realtime, macro, status,
             cycle - start);
    check_mbist_result(macro, status);
  endtask

  task automatic run_mbist();
    bit [15:0] status;
    bit [15:0] previous;
    bit [31:0] value;
    int ids[$];
    int macros[$];
    check_idcode();

    // a macro number above 28 is refused
    mbist_select(29);
    mbist_start();
    repeat (5) @(posedge tck);
    mbist_status(status);
    if (status != 16'h0008)
      fail($sformatf("MBIST status %04h after a start on macro 29, expected refused alone",
                     status));

    // March C- on every macro, some of them with faults
    read_memory_faults();
    if (memory_faults.size() == 0)
      fail("the mbist run needs faults in +mbist_fault");
    for (int macro = 0; macro < 29; macro++)
      macros.push_back(macro);
    foreach (macros[i]) begin
      if (macros[i] == 13) begin
        // ports stay closed during a run, whatever CTRL.enable says
        mbist_select(13);
        mbist_start();
        repeat (3) @(posedge tck);
        mbist_expect = 1;
        read_reg(REG_STATUS, value);
        mbist_expect = -1;
        for (int port = 0; port < 4; port++)
          send(port, slice_id(port, 1));
        mbist_closed = 1;
        set_enable(1);
        wait_cycles(300);
        set_enable(0);
        wait_cycles(10);
        mbist_closed = 0;
        forever begin
          mbist_status(status);
          if (status[1] && !status[0])
            break;
        end
        check_mbist_result(13, status);
        mbist_expect = 0;
      end
      else
        mbist_run(macros[i]);
      if (macros[i] == 12)
        model.desc_forget(0.0, $realtime);
    end
    read_reg(REG_STATUS, value);

    // a core reset follows the runs, then traffic
    core_reset_pulse(6, random_phase(), random_phase());
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 8; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    set_enable(1);
    for (int n = 0; n < 600; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    wait_cycles(200);

    // a start during traffic is refused and changes nothing
    mbist_select(14);
    mbist_status(previous);
    mbist_start();
    repeat (5) @(posedge tck);
    mbist_status(status);
    if (status != (previous | 16'h0008) || status[0])
      fail($sformatf("MBIST status %04h after a start during traffic, expected %04h",
                     status, previous | 16'h0008));
    wait_ports_empty(20000);

    // and so is one while disabled with records held
    write_reg(REG_AGE_LIMIT, 32'h7FFF);
    for (int n = 0; n < 8; n++)
      send(n % 4, ids[n]);
    wait_ports_empty(2000);
    set_enable(0);
    wait_cycles(20);
    mbist_status(previous);
    mbist_start();
    repeat (5) @(posedge tck);
    mbist_status(status);
    if (status != (previous | 16'h0008) || status[0])
      fail($sformatf("MBIST status %04h after a start with records held, expected %04h",
                     status, previous | 16'h0008));
    drain_and_check();
  endtask

  task automatic run_reset_core();
    int ids[$];
    bit [31:0] value;
    bit error;
    bit [31:0] high_word;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 8; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 300);
    set_enable(1);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int n = 0; n < 2400; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    wait_cycles(1200);

    for (int pass = 0; pass < 2; pass++) begin
      // stage a low word that the reset must clear
      write_reg(REG_DESC + 12'(8 * 5), 32'hDEAD_BEEF);
      if (pass == 1)
        ready_mode = READY_NEVER;
      fork
        core_reset_pulse(80, random_phase(), random_phase());
        begin
          // accesses while the core is in reset end with ERROR and do nothing
          while (!(low_edges > 8))
            @(posedge clk);
          reg_write(REG_CTRL, 32'h1, error);
          if (!error)
            fail("write of CTRL during core reset did not end with ERROR");
          reg_read(REG_RECORDS, value, error);
          if (!error)
            fail("read of RECORDS during core reset did not end with ERROR");
        end
      join
      // the first access right after the core leaves reset
      read_reg_settled(REG_CTRL, value);
      if (value != 0)
        fail($sformatf("CTRL reads %08h after a core reset", value));
      read_reg_settled(REG_AGE_LIMIT, value);
      if (value != AGE_LIMIT_RESET)
        fail($sformatf("AGE_LIMIT reads %08h after a core reset", value));
      read_reg(REG_STATUS, value);
      if (value != 0)
        fail($sformatf("STATUS reads %08h after a core reset", value));
      read_reg(REG_RANGE_ERRORS, value);
      if (value != 0)
        fail($sformatf("RANGE_ERRORS reads %08h after a core reset", value));
      read_reg(REG_RECORDS, value);
      if (value != 0)
        fail($sformatf("RECORDS reads %08h after a core reset", value));
      read_reg(REG_WAVES, value);
      if (value != 0)
        fail($sformatf("WAVES reads %08h after a core reset", value));
      read_reg(REG_INFO, value);
      read_reg(REG_DESC + 12'(8 * 9), value);
      high_word = $urandom;
      write_reg(REG_DESC + 12'(8 * 5 + 4), high_word);
      read_reg(REG_DESC + 12'(8 * 5), value);
      if (value != 0)
        fail($sformatf("DESC_LO of ID 5 reads %08h, the staging register survived a core reset",
                       value));
      read_reg(REG_DESC + 12'(8 * 5 + 4), value);
      desc_rewrite(5);
      ready_mode = READY_RANDOM;
      set_enable(1);
      write_reg(REG_AGE_LIMIT, 300);
      wait_cycles(800);
    end
    drain_and_check();
  endtask

  task automatic run_reset_ahb();
    int ids[$];
    bit [31:0] value;
    int tag;
    bus_result_t result;
    int old_age;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 8; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 250);
    set_enable(1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int n = 0; n < 1800; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    wait_cycles(500);

    // a read dropped in flight, bus writes ignored during reset, and a read
    // in the first cycle after release
    bus_post(0, REG_RECORDS, 32'h0, 3'd2, 1, 2'b10, tag);
    repeat (3) @(posedge hclk);
    bus_reset_garbage = 1;
    bus_reset_request = 1;
    bus_wait(tag, result);
    if (!result.aborted)
      $display("[%0.3f ns] read of RECORDS completed before hresetn fell", $realtime);
    repeat (6) @(posedge hclk);
    bus_post(0, REG_INFO, 32'h0, 3'd2, 1, 2'b10, tag);
    bus_reset_request = 0;
    bus_reset_garbage = 0;
    bus_wait(tag, result);
    if (result.error || result.aborted)
      fail("read of INFO in the first cycle after hresetn rose was not taken");
    read_reg(REG_AGE_LIMIT, value);
    read_reg(REG_RECORDS, value);
    wait_cycles(300);

    // a write in flight: either it took effect or it did not
    old_age = model.age_limit;
    bus_post(1, REG_AGE_LIMIT, 32'h0000_0123, 3'd2, 1, 2'b10, tag);
    repeat (2) @(posedge hclk);
    bus_reset_request = 1;
    bus_wait(tag, result);
    if (result.aborted)
      model.age_limit_unknown = 1;
    repeat (4) @(posedge hclk);
    bus_post(0, REG_AGE_LIMIT, 32'h0, 3'd2, 1, 2'b10, tag);
    bus_reset_request = 0;
    bus_wait(tag, result);
    if (result.error || result.aborted)
      fail("read of AGE_LIMIT in the first cycle after hresetn rose was not taken");
    else if (model.age_limit_unknown) begin
      if (result.rdata != old_age && result.rdata != 32'h123)
        fail($sformatf("AGE_LIMIT reads %08h after a write cut by hresetn, expected %08h or 00000123",
                       result.rdata, old_age));
      model.age_limit = result.rdata;
      model.age_limit_unknown = 0;
    end
    wait_cycles(300);

    // a write in the first cycle after release
    bus_reset_request = 1;
    repeat (5) @(posedge hclk);
    bus_post(1, REG_AGE_LIMIT, 32'h0000_0140, 3'd2, 1, 2'b10, tag);
    bus_reset_request = 0;
    bus_wait(tag, result);
    if (result.error || result.aborted)
      fail("write of AGE_LIMIT in the first cycle after hresetn rose was not taken");
    read_reg(REG_AGE_LIMIT, value);
    read_reg(REG_CTRL, value);
    read_reg(REG_RECORDS, value);
    read_reg(REG_WAVES, value);
    drain_and_check();
  endtask

  task automatic trst_pulse(input real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    tap_in_reset = 1;
  endtask

  task automatic run_reset_tap();
    bit [15:0] status;
    bit [31:0] value;
    bit [31:0] captured;
    bit tdo;
    int ids[$];
    check_idcode();
    check_bypass();
    tap_reset_by_tms();
    check_idcode();

    // trst_n in the middle of a shift, with a run going on
    mbist_select(15);
    mbist_start();
    repeat (4) @(posedge tck);
    tap_ir(IR_MBIST_STATUS);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    repeat (7) tap_step(0, 0, tdo);
    #(3.3);
    trst_pulse(27.0);
    check_idcode();
    tap_ir(IR_MBIST_SELECT);
    tap_dr(32'h0, 5, captured);
    if (captured[4:0] != 0)
      fail($sformatf("MBIST_SELECT captures %0d after trst_n, expected 0", captured[4:0]));
    forever begin
      mbist_status(status);
      if (status[1] && !status[0])
        break;
    end
    if (status != 16'h0002)
      fail($sformatf("MBIST status %04h after a run across trst_n, expected done alone", status));

    // a TRST pulse with tck stopped, then an instruction on the first edge
    tap_ir(IR_BYPASS);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tck_running = 0;
    #(60.0);
    trst_pulse(40.0);
    #(15.0);
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    tck_running = 1;
    @(posedge tck);
    tap_in_reset = 0;
    tap_instruction = IR_IDCODE;
    tap_ir(IR_BYPASS);
    check_bypass();
    check_idcode();

    // the core carries on through TAP resets
    core_reset_pulse(5, random_phase(), random_phase());
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 4; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 200);
    set_enable(1);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int n = 0; n < 900; n++)
      for (int port = 0; port < 4; port++)
        send(port, ids[$urandom_range(ids.size() - 1)]);
    for (int pass = 0; pass < 3; pass++) begin
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 1, tdo);
      #($urandom_range(18, 2));
      trst_pulse(real'($urandom_range(30, 5)));
      check_idcode();
      read_reg(REG_RECORDS, value);
    end
    drain_and_check();
  endtask

  task automatic run_reset_random();
    int ids[$];
    bit [31:0] value;
    bit error;
    bit traffic_done;
    for (int slice = 0; slice < 4; slice++)
      for (int local_id = 0; local_id < 8; local_id++)
        ids.push_back(slice_id(slice, local_id));
    write_descriptors(ids);
    write_reg(REG_AGE_LIMIT, 200);
    set_enable(1);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    for (int n = 0; n < 3500; n++)
      for (int port = 0; port < 4; port++)
        send(port, $urandom_range(9) == 0 && model.ids_per_slice < 32 ? random_out_of_range_id() :
                   ids[$urandom_range(ids.size() - 1)]);
    traffic_done = 0;
    fork
      begin
        for (int pass = 0; pass < 5; pass++) begin
          wait_cycles($urandom_range(600, 200));
          core_reset_pulse($urandom_range(12, 4), random_phase(), random_phase());
          write_reg_settled(REG_CTRL, 32'h1);
          write_reg_settled(REG_AGE_LIMIT, 200);
        end
        traffic_done = 1;
      end
      begin
        // register reads throughout, which may end with ERROR near a reset
        while (!traffic_done) begin
          reg_read(12'(4 * $urandom_range(6, 3)), value, error);
          wait_cycles($urandom_range(30));
        end
      end
    join
    drain_and_check();
  endtask

  // A second start on macro 4 with its Update-DR at an offset from the
  // first one's. Each trial must end with the run's end kept, whether the
  // second start was refused or ran, and with the ports open under
  // CTRL.enable. A wrong trial is cleared by a core reset.
  int refuse_trials = 0;
  int refuse_refused = 0;
  int refuse_run = 0;
  int refuse_wrong = 0;
  realtime refuse_last = -1.0;
  realtime refuse_first_run = -1.0;

  task automatic refuse_end_trial(input realtime offset, input longint run_cycles,
                                  output bit was_refused);
    bit [15:0] status;
    bit [31:0] value;
    realtime first_update;
    realtime second_update;
    longint start;
    int scans;
    bit ran;
    string problems;
    problems = "";
    mbist_start_at(0.0, first_update);
    mbist_start_at(first_update + offset, second_update);
    mbist_poll(2 * run_cycles + 1000, status, ran, scans);
    if (status == 16'h0002 && !ran)
      problems = "the second start was neither refused nor run";
    else if (status[0])
      problems = $sformatf("busy still 1 after %0d scans", scans);
    else if (status != 16'h000A && status != 16'h0002)
      problems = "expected 000A (done, refused) or 0002 (done after a second run)";

    // the block after the run
    read_reg(REG_STATUS, value);
    if (value[2])
      problems = {problems, problems == "" ? "" : ", ", "STATUS.mbist_running 1"};
    set_enable(1);
    start = cycle;
    while (susp_ready !== 4'b1111 && cycle - start < 40)
      @(posedge clk);
    if (susp_ready !== 4'b1111)
      problems = {problems, problems == "" ? "" : ", ", "suspend ports closed with CTRL.enable 1"};
    set_enable(0);
    wait_cycles(10);

    refuse_trials++;
    if (problems != "") begin
      fail($sformatf("second MBIST start with Update-DR %0.3f ns after the first: MBIST_STATUS %04h, %s",
                     second_update - first_update, status, problems));
      refuse_wrong++;
      core_reset_pulse(6, random_phase(), random_phase());
    end
    was_refused = status[3];
    if (status[3]) begin
      refuse_refused++;
      if (second_update - first_update > refuse_last)
        refuse_last = second_update - first_update;
    end
    else if (status == 16'h0002 && ran) begin
      refuse_run++;
      if (refuse_first_run < 0.0 || second_update - first_update < refuse_first_run)
        refuse_first_run = second_update - first_update;
    end
  endtask

  // The end of the run is first seen as the ports opening under CTRL.enable,
  // which comes some cycles after the controller's end. A bisection then
  // finds the offset of the first second start that runs, and the sweep goes
  // over it in steps of a fifth of a clk period.
  task automatic run_mbist_refuse_end();
    bit [15:0] status;
    realtime first_update;
    realtime run_ns;
    realtime early;
    realtime late;
    realtime offset;
    longint start;
    longint run_cycles;
    int macro;
    int scans;
    bit ran;
    bit was_refused;
    macro = 4;
    mbist_expect = -1;
    mbist_select(macro);

    // end of a run, seen at the ports
    mbist_start_at(0.0, first_update);
    start = cycle;
    repeat (3) @(posedge tck);
    set_enable(1);
    while (susp_ready !== 4'b1111) begin
      @(posedge clk);
      if (cycle - start > 30 * macro_words(macro) + 1000) begin
        fail($sformatf("suspend ports still closed %0d cycles after a start on macro %0d with CTRL.enable 1",
                       cycle - start, macro));
        finish_bench();
      end
    end
    run_cycles = cycle - start;
    run_ns = $realtime - first_update;
    set_enable(0);
    wait_cycles(10);
    mbist_poll(30 * macro_words(macro) + 1000, status, ran, scans);
    if (status != 16'h0002)
      fail($sformatf("MBIST status %04h after the run on macro %0d, expected done alone", status,
                     macro));
    if (run_cycles < 5 * macro_words(macro)) begin
      fail($sformatf("suspend ports opened %0d cycles after a start on macro %0d, too soon for a run",
                     run_cycles, macro));
      finish_bench();
    end
    $display("[%0.3f ns] run on macro %0d: ports open %0.3f ns (%0d cycles) after Update-DR",
             $realtime, macro, run_ns, run_cycles);

    // bisection between a start refused in mid-run and one after the ports opened
    early = run_ns / 2.0;
    late = run_ns + 20.0 * clk_period_ns;
    refuse_end_trial(early, run_cycles, was_refused);
    if (!was_refused)
      fail($sformatf("a second start %0.3f ns after the first was not refused", early));
    refuse_end_trial(late, run_cycles, was_refused);
    if (was_refused)
      fail($sformatf("a second start %0.3f ns after the first, after the ports opened, was refused",
                     late));
    while (late - early > clk_period_ns) begin
      offset = (early + late) / 2.0;
      refuse_end_trial(offset, run_cycles, was_refused);
      if (was_refused)
        early = offset;
      else
        late = offset;
    end

    // fine sweep
    for (offset = early - 3.0 * clk_period_ns; offset < late + 3.0 * clk_period_ns;
         offset += clk_period_ns / 5.0)
      refuse_end_trial(offset, run_cycles, was_refused);
    $display("[%0.3f ns] %0d second starts: %0d refused, the last %0.3f ns after the first; %0d run, the first at %0.3f ns; %0d wrong",
             $realtime, refuse_trials, refuse_refused, refuse_last, refuse_run, refuse_first_run,
             refuse_wrong);

    // The sweep must cross the end of the run. Each request meets clk on its
    // own, so the last refused start may lie up to a clk period past the
    // first one that ran.
    if (refuse_refused == 0 || refuse_run == 0)
      fail($sformatf("the second starts were %0d refused and %0d run, so the sweep missed the end of the run",
                     refuse_refused, refuse_run));
    else if (refuse_last > refuse_first_run + clk_period_ns)
      fail($sformatf("a second start %0.3f ns after the first was refused, one at %0.3f ns was run",
                     refuse_last, refuse_first_run));
    else if (refuse_first_run - refuse_last > clk_period_ns / 4.0)
      fail($sformatf("the sweep left %0.3f ns between the last refused and the first run second start",
                     refuse_first_run - refuse_last));
    mbist_expect = 0;
    drain_and_check();
  endtask

  // Capture offsets in tck cycles from the start's Update-DR, for each kind of
  // run: the latest that read busy and the earliest that read done
  int status_busy_last [4] = '{default: -1};
  int status_done_first [4] = '{default: -1};

  // One run polled with MBIST_STATUS scans back to back, after an idle gap of
  // phase tck cycles behind the first scan. Every capture with done must hold
  // the run's own result.
  task automatic status_done_trial(input int macro, input int phase, input int kind,
                                   input string after, inout int selected,
                                   inout int done_captures);
    bit [15:0] status;
    bit [15:0] expected_status;
    realtime update_time;
    longint start;
    int expected;
    int scans;
    int with_done;
    int at;
    bit idle_seen;
    bit tdo;
    expected = march_first_fail(macro);
    expected_status = expected < 0 ? 16'h0002 : {4'b0, 8'(expected), 4'b0110};
    if (selected != macro) begin
      mbist_select(macro);
      selected = macro;
    end
    mbist_start_at(0.0, update_time);
    start = cycle;
    scans = 0;
    with_done = 0;
    idle_seen = 0;
    forever begin
      mbist_status(status);
      scans++;

      // Capture-DR is left 18 tck cycles before the scan ends
      at = $rtoi((real'(time_ps()) / 1000.0 - update_time) / tck_period_ns + 0.5) - 18;
      if (scans == 1)
        repeat (phase) tap_step(0, 0, tdo);
      if (status[1]) begin
        with_done++;
        if (with_done == 1 && (status_done_first[kind] < 0 || at < status_done_first[kind]))
          status_done_first[kind] = at;
        if (status != expected_status)
          fail($sformatf("capture %0d with done of a run on macro %0d %s (poll phase %0d): MBIST_STATUS %04h, expected %04h",
                         with_done, macro, after, phase, status, expected_status));
        if (with_done == 2)
          break;
      end
      else if (with_done != 0)
        fail($sformatf("MBIST_STATUS %04h after a capture with done on macro %0d", status, macro));
      else if (scans == 1 && (!status[0] || status[3]))
        fail($sformatf("first MBIST_STATUS capture after a start on macro %0d %s reads %04h, expected busy",
                       macro, after, status));
      else if (idle_seen)
        fail($sformatf("two MBIST_STATUS captures without busy or done on macro %0d (%04h)", macro,
                       status));
      else if (!status[0])
        idle_seen = 1;
      else if (status[3])
        fail($sformatf("MBIST_STATUS %04h, refused during an accepted run on macro %0d", status,
                       macro));
      if (status[0] && at > status_busy_last[kind])
        status_busy_last[kind] = at;
      if (cycle - start > 30 * macro_words(macro) + 1000) begin
        fail($sformatf("run on macro %0d %s (poll phase %0d) shows %0d captures with done after %0d cycles",
                       macro, after, phase, with_done, cycle - start));
        break;
      end
    end
    done_captures += with_done;
  endtask

  // Passing and failing runs in turn, with and without trst_n before them,
  // each polled at 23 phases of a 21-cycle scan so that some capture falls in
  // the first tck cycle of done.
  task automatic run_mbist_status_done();
    string kinds [4] = '{"after a failing run", "after a passing run",
                         "after a failing run and trst_n", "after a passing run and trst_n"};
    int fail_macro;
    int pass_macro;
    int selected;
    int done_captures;
    int trials;
    fail_macro = -1;
    pass_macro = -1;
    read_memory_faults();
    // a first failing address of 0x5A if one is planted, else the first
    // macro that fails away from address 0
    for (int macro = 0; macro < 29; macro++) begin
      if (fail_macro < 0 && march_first_fail(macro) == 'h5A)
        fail_macro = macro;
      if (pass_macro < 0 && march_first_fail(macro) < 0)
        pass_macro = macro;
    end
    for (int macro = 0; macro < 29; macro++)
      if (fail_macro < 0 && march_first_fail(macro) > 0)
        fail_macro = macro;
    if (fail_macro < 0 || pass_macro < 0) begin
      fail("mbist_status_done needs +mbist_fault with a fault that March C- finds first away from address 0 and a macro without faults");
      return;
    end
    mbist_expect = -1;
    selected = -1;
    done_captures = 0;
    trials = 0;
    for (int phase = 0; phase < 23; phase++) begin
      status_done_trial(pass_macro, phase, 0, kinds[0], selected, done_captures);
      status_done_trial(fail_macro, phase, 1, kinds[1], selected, done_captures);
      trst_pulse(27.0);
      selected = 0;
      status_done_trial(pass_macro, phase, 2, kinds[2], selected, done_captures);
      trst_pulse(27.0);
      selected = 0;
      status_done_trial(fail_macro, phase, 3, kinds[3], selected, done_captures);
      trials += 4;
    end
    $display("[%0.3f ns] %0d runs on macros %0d and %0d, %0d captures with done checked", $realtime,
             trials, pass_macro, fail_macro, done_captures);

    // some capture of each kind must fall in the first tck cycle of done
    foreach (kinds[kind]) begin
      $display("[%0.3f ns] runs %s: last capture with busy %0d and first with done %0d tck cycles after Update-DR",
               $realtime, kinds[kind], status_busy_last[kind], status_done_first[kind]);
      if (status_busy_last[kind] < 0 || status_done_first[kind] < 0 ||
          status_done_first[kind] > status_busy_last[kind] + 1)
        fail($sformatf("the poll phases of the runs %s left a gap before the first capture with done",
                       kinds[kind]));
    end
    if (fail_macro == 12 || pass_macro == 12)
      model.desc_forget(0.0, $realtime);
    mbist_expect = 0;
    drain_and_check();
  endtask

  function automatic longint oldest_held(int id);
    longint oldest;
    oldest = -1;
    foreach (model.held[key])
      if (record_id(model.held[key].data) == id && (oldest < 0 || model.held[key].cycle < oldest))
        oldest = model.held[key].cycle;
    return oldest;
  endfunction

  function automatic int held_in_slice(int slice);
    int count;
    count = 0;
    foreach (model.held[key])
      if (record_id(model.held[key].data) % 4 == slice)
        count++;
    return count;
  endfunction

  function automatic string id_list(int ids[$]);
    string line;
    line = "";
    foreach (ids[i])
      line = {line, i == 0 ? "" : ", ", $sformatf("%0d", ids[i])};
    return line;
  endfunction

  // Two full waves take the launch buffers of a slice with launch stopped,
  // then lists of that slice come of age one after another.
  task automatic age_order_case(input int slice, input int full_ids[$], input int list_ids[$],
                                input int spacing);
    int port;
    int expected[$];
    int seen[$];
    int full_seen;
    longint oldest[int];
    longint start;
    port = $urandom_range(3);
    write_descriptors(full_ids);
    write_descriptors(list_ids);
    ready_mode = READY_NEVER;
    foreach (full_ids[i])
      for (int n = 0; n < WAVE_LANES; n++)
        send(port, full_ids[i]);
    wait_ports_empty(2000);
    wait_cycles(80);
    foreach (list_ids[i]) begin
      int count;
      count = $urandom_range(3, 1);
      for (int n = 0; n < count; n++)
        send(port, list_ids[i]);
      wait_cycles(spacing);
    end
    wait_ports_empty(2000);
    wait_cycles(400);

    // every list over age, in order of arrival
    foreach (list_ids[i]) begin
      int at;
      oldest[list_ids[i]] = oldest_held(list_ids[i]);
      if (oldest[list_ids[i]] < 0 || cycle - oldest[list_ids[i]] <= model.age_limit + AGE_ROUND) begin
        fail($sformatf("the list of ID %0d is not held over age when launch opens", list_ids[i]));
        return;
      end
      at = expected.size();
      while (at > 0 && oldest[expected[at - 1]] > oldest[list_ids[i]])
        at--;
      expected.insert(at, list_ids[i]);
    end

    wave_log_id.delete();
    wave_log_lanes.delete();
    wave_log_oldest.delete();
    wave_log_on = 1;
    ready_mode = READY_ALWAYS;
    start = cycle;
    while (held_in_slice(slice) != 0) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%0d records of slice %0d still held %0d cycles after launch opened",
                       held_in_slice(slice), slice, cycle - start));
        break;
      end
    end
    wave_log_on = 0;

    // full waves first, then the over-age lists oldest first
    full_seen = 0;
    foreach (wave_log_id[i]) begin
      if (wave_log_id[i] % 4 != slice)
        continue;
      if (wave_log_lanes[i] == WAVE_LANES) begin
        if (seen.size() != 0)
          fail($sformatf("full wave of ID %0d left after over-age lists", wave_log_id[i]));
        full_seen++;
      end
      else
        seen.push_back(wave_log_id[i]);
    end
    if (full_seen != full_ids.size())
      fail($sformatf("%0d full waves of slice %0d left, expected %0d", full_seen, slice,
                     full_ids.size()));
    if (id_list(seen) != id_list(expected))
      fail($sformatf("over-age lists of slice %0d left as IDs %s, their oldest records arrived as %s",
                     slice, id_list(seen), id_list(expected)));
    else
      $display("[%0.3f ns] over-age lists of slice %0d left oldest first: %s", $realtime, slice,
               id_list(seen));
  endtask

  task automatic run_age_order();
    int full_ids[$];
    int list_ids[$];
    int report_ids [6] = '{67, 3, 63, 51, 103, 7};
    if (model.ids_per_slice < 26) begin
      fail($sformatf("age_order needs ID 103, and IDS_PER_SLICE is %0d", model.ids_per_slice));
      return;
    end
    write_reg(REG_AGE_LIMIT, 100);
    set_enable(1);
    age_lower_check = 1;

    // IDs of slice 3 in a fixed order
    full_ids.push_back(11);
    full_ids.push_back(15);
    foreach (report_ids[i])
      list_ids.push_back(report_ids[i]);
    age_order_case(3, full_ids, list_ids, 40);

    // random IDs and orders in the other slices
    for (int slice = 0; slice < 3; slice++) begin
      int locals[$];
      for (int local_id = 0; local_id < model.ids_per_slice; local_id++)
        locals.push_back(local_id);
      locals.shuffle();
      full_ids.delete();
      list_ids.delete();
      full_ids.push_back(slice_id(slice, locals[0]));
      full_ids.push_back(slice_id(slice, locals[1]));
      for (int i = 0; i < 4 + 2 * slice; i++)
        list_ids.push_back(slice_id(slice, locals[2 + i]));
      age_order_case(slice, full_ids, list_ids, 25 + 15 * slice);
    end
    age_lower_check = 0;
    drain_and_check();
  endtask

  task automatic write_age_limit(input int value);
    bus_result_t result;
    bus_access(1, REG_AGE_LIMIT, value, 3'd2, 1, result);
    if (result.error)
      fail($sformatf("write of %0d to AGE_LIMIT ended with ERROR", value));
    age_write_from.push_back(result.c_address);
    age_write_done.push_back(result.c_done);
    age_write_value.push_back(value);
  endtask

  // Lists of one slice over age under AGE_LIMIT 100 while two full waves hold
  // its launch buffers, then a higher limit, then one more record each
  task automatic age_raise_case(input int slice, input int list_count, input int raise_to);
    int locals[$];
    int full_ids[$];
    int list_ids[$];
    int port;
    int still_open;
    longint written;
    for (int local_id = 0; local_id < model.ids_per_slice; local_id++)
      locals.push_back(local_id);
    locals.shuffle();
    full_ids.push_back(slice_id(slice, locals[0]));
    for (int i = 0; i < list_count; i++)
      list_ids.push_back(slice_id(slice, locals[1 + i]));
    write_descriptors(full_ids);
    write_descriptors(list_ids);
    port = $urandom_range(3);
    write_age_limit(100);
    ready_mode = READY_NEVER;
    for (int n = 0; n < 2 * WAVE_LANES; n++)
      send(port, full_ids[0]);
    foreach (list_ids[i]) begin
      send(port, list_ids[i]);
      send(port, list_ids[i]);
    end
    wait_ports_empty(2000);
    wait_cycles(400);
    foreach (list_ids[i])
      if (oldest_held(list_ids[i]) < 0 || cycle - oldest_held(list_ids[i]) <= 100 + AGE_ROUND) begin
        fail($sformatf("the list of ID %0d is not held over age before AGE_LIMIT rises", list_ids[i]));
        return;
      end

    // the higher limit, then one more record each
    write_age_limit(raise_to);
    written = cycle;
    wait_cycles(300);
    foreach (list_ids[i])
      send(port, list_ids[i]);
    wait_ports_empty(2000);
    wait_cycles(50);
    ready_mode = READY_ALWAYS;
    wait_cycles(1000);

    // lists that came of age under the old limit and are open still
    still_open = 0;
    foreach (list_ids[i])
      if (oldest_held(list_ids[i]) >= 0 && oldest_held(list_ids[i]) < written)
        still_open++;
    $display("[%0.3f ns] AGE_LIMIT 100 to %0d on slice %0d: %0d of %0d over-age lists still open 1000 cycles after launch opened",
             $realtime, raise_to, slice, still_open, list_count);
    if (still_open == 0)
      fail($sformatf("no list of slice %0d that came of age before AGE_LIMIT rose was still open to judge",
                     slice));
    flush();
    wait_launched(flush_cycle, 2000);
  endtask

  task automatic run_age_limit_raise();
    age_write_from.delete();
    age_write_done.delete();
    age_write_value.delete();
    age_write_from.push_back(0);
    age_write_done.push_back(0);
    age_write_value.push_back(int'(model.age_limit));
    set_enable(1);
    age_force_check = 1;
    age_raise_case(2, 4, 32'h7FFF);
    age_raise_case(1, 6, 2000);
    age_force_check = 0;
    drain_and_check();
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  initial begin
    bit [31:0] value;
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    serial = $urandom;

    // every reset from the start; trst_n low clears the TAP without tck
    rst_n = 1'b0;
    trst_n = 1'b0;
    error_window_from.push_back(0.0);
    error_window_to.push_back(1.0e12);
    #30;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(random_phase());
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    bus_checks_on = 1;
    bus_reset_request = 0;
    while (core_in_reset)
      @(posedge clk);

    read_reg_settled(REG_INFO, value);
    model.ids_per_slice = int'(value[15:8]);
    $display("[%0.3f ns] run %s, INFO %08h, IDS_PER_SLICE %0d", $realtime, test_name, value,
             model.ids_per_slice);
    if (model.ids_per_slice < 16 || model.ids_per_slice > 32)
      fail($sformatf("INFO gives IDS_PER_SLICE %0d, outside 16 to 32", model.ids_per_slice));
    read_reg(REG_INFO, value);
    read_reg(REG_CTRL, value);
    read_reg(REG_AGE_LIMIT, value);
    read_reg(REG_STATUS, value);

    case (test_name)
      "workload": run_workload();
      "all_ids": run_all_ids();
      "skew": run_skew();
      "backpressure": run_backpressure();
      "age_flush": run_age_flush();
      "storage_full": run_storage_full();
      "descriptors": run_descriptors();
      "mbist": run_mbist();
      "mbist_refuse_end": run_mbist_refuse_end();
      "mbist_status_done": run_mbist_status_done();
      "age_order": run_age_order();
      "age_limit_raise": run_age_limit_raise();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_tap": run_reset_tap();
      "reset_random": run_reset_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("[%0.3f ns] longest wait without a transfer at open ports: %0d cycles; most cycles past the age limit: %0d",
             $realtime, longest_stall, max_wait_over_age);
    finish_bench();
  end

  // watchdog
  initial begin
    #400_000;
    fail("watchdog: the run did not finish within 400 us");
    finish_bench();
  end

endmodule
