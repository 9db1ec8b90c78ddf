`timescale 1ns/1ps

// Reference model of csched at its ports and registers

package csched_model_pkg;

  localparam int PORTS = 4;
  localparam int IDS = 128;
  localparam int WAVE_LANES = 32;
  localparam int WAVE_BEATS = 8;

  // register map
  localparam bit [11:0] REG_INFO = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_AGE_LIMIT = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_RANGE_ERRORS = 12'h010;
  localparam bit [11:0] REG_RECORDS = 12'h014;
  localparam bit [11:0] REG_WAVES = 12'h018;
  localparam bit [11:0] REG_DESC = 12'h400;

  localparam bit [31:0] AGE_LIMIT_RESET = 32'h0000_0400;
  localparam bit [7:0] INFO_VERSION = 8'h01;

  // TAP
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_SELECT = 4'b0010;
  localparam bit [3:0] IR_MBIST_START = 4'b0011;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [3:0] IR_CAPTURE = 4'b0101;
  localparam bit [31:0] IDCODE = 32'h1C5C_0001;

  // Counter history depth in clk cycles. A register read is judged only when
  // its whole window fits.
  localparam int HISTORY = 4096;

  // Cycles that a counter or STATUS.busy may trail the port event behind it.
  localparam int COUNTER_LAG = 12;

  typedef struct packed {
    bit [150:0] data;
    bit [1:0] port;
    longint cycle;
    int age_limit;
  } held_record_t;

  typedef struct packed {
    bit known;
    bit [63:0] value;
  } desc_value_t;

  typedef struct {
    realtime t_address;
    realtime t_done;
    desc_value_t entry;
  } desc_write_t;

  function automatic int record_id(bit [150:0] record);
    return int'(record[150:144]);
  endfunction

  function automatic int unsigned record_key(bit [143:0] lane);
    return lane[31:0];
  endfunction

  function automatic bit valid_address(bit [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= REG_WAVES)
      return 1;
    return address >= REG_DESC && address <= 12'h7FC;
  endfunction

  function automatic int macro_words(int macro);
    if (macro < 12)
      return 64;
    if (macro == 12)
      return 128;
    return 256;
  endfunction

  class csched_model;

    int ids_per_slice = 32;

    // records held by the block
    held_record_t held[int unsigned];
    int unsigned order[IDS][PORTS][$];
    bit out_of_range[int unsigned];
    bit launched[int unsigned];
    bit discarded[int unsigned];

    // wave being received
    int unsigned wave_keys[$];
    int wave_ports[$];
    int wave_ids[$];
    longint wave_oldest;
    longint wave_newest;
    int wave_age_limit;

    // registers, since the last core reset
    bit enable;
    int unsigned age_limit = AGE_LIMIT_RESET;
    bit age_limit_unknown;
    int unsigned records;
    int unsigned range_errors;
    bit range_flag;
    int unsigned waves;

    // descriptor table
    bit [31:0] staging;
    desc_write_t desc_history[IDS][$];

    // counter history
    int unsigned history_records[HISTORY];
    int unsigned history_range_errors[HISTORY];
    int unsigned history_waves[HISTORY];
    int history_held[HISTORY];
    bit history_flag[HISTORY];
    bit history_unsure[HISTORY];
    longint history_cycle = -1;

    // totals over the run
    longint total_accepted;
    longint total_dropped;
    longint total_lanes;
    longint total_waves;
    longint total_discarded;

    string errors[$];

    function new();
      enable = 0;
      age_limit = AGE_LIMIT_RESET;
      age_limit_unknown = 0;
      records = 0;
      range_errors = 0;
      range_flag = 0;
      waves = 0;
      staging = 0;
      wave_oldest = 0;
      wave_newest = 0;
      wave_age_limit = 0;
      total_accepted = 0;
      total_dropped = 0;
      total_lanes = 0;
      total_waves = 0;
      total_discarded = 0;
      history_cycle = -1;
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_records[slot] = 0;
        history_range_errors[slot] = 0;
        history_waves[slot] = 0;
        history_held[slot] = 0;
        history_flag[slot] = 0;
        history_unsure[slot] = 1;
      end
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function bit in_range(int id);
      return (id >> 2) < ids_per_slice;
    endfunction

    function int held_count();
      return held.num();
    endfunction

    // suspend port
    function void accept(int port, bit [150:0] record, longint cycle);
      int id;
      int unsigned key;
      held_record_t entry;
      id = record_id(record);
      key = record_key(record[143:0]);
      total_accepted++;
      if (!in_range(id)) begin
        out_of_range[key] = 1;
        total_dropped++;
        range_flag = 1;
        if (range_errors != 32'hFFFF_FFFF)
          range_errors++;
        return;
      end
      if (held.exists(key) || launched.exists(key))
        error($sformatf("bench fault: record key %08h used twice", key));
      entry.data = record;
      entry.port = port[1:0];
      entry.cycle = cycle;
      entry.age_limit = int'(age_limit);
      held[key] = entry;
      order[id][port].push_back(key);
      records++;
    endfunction

    // one lane of a beat in a wave of launch_id
    function void take_lane(int id, bit [143:0] lane);
      int unsigned key;
      held_record_t entry;
      key = record_key(lane);
      if (!held.exists(key)) begin
        if (out_of_range.exists(key))
          error($sformatf("out-of-range record %08h was launched (wave of ID %0d)", key, id));
        else if (launched.exists(key))
          error($sformatf("record %08h was launched twice (now in a wave of ID %0d)", key, id));
        else if (discarded.exists(key))
          error($sformatf("record %08h, discarded by a core reset, was launched (wave of ID %0d)",
                          key, id));
        else
          error($sformatf("lane %036h in a wave of ID %0d matches no accepted record", lane, id));
        return;
      end
      entry = held[key];
      if (entry.data[143:0] !== lane)
        error($sformatf("record %08h of ID %0d launched with wrong contents: sent %036h, got %036h",
                        key, record_id(entry.data), entry.data[143:0], lane));
      if (record_id(entry.data) != id)
        error($sformatf("record %08h of ID %0d was launched in a wave of ID %0d",
                        key, record_id(entry.data), id));
      if (wave_keys.size() == 0 || entry.cycle < wave_oldest)
        wave_oldest = entry.cycle;
      if (wave_keys.size() == 0 || entry.cycle > wave_newest)
        wave_newest = entry.cycle;
      if (wave_keys.size() == 0 || entry.age_limit > wave_age_limit)
        wave_age_limit = entry.age_limit;
      wave_keys.push_back(key);
      wave_ports.push_back(int'(entry.port));
      wave_ids.push_back(record_id(entry.data));
      held.delete(key);
      launched[key] = 1;
      total_lanes++;
    endfunction

    // The records of one ID from one port that a wave carries must be the
    // oldest ones of that port still held, because lists close in arrival
    // order and a port's records arrive in acceptance order.
    function void end_wave(int id);
      for (int port = 0; port < PORTS; port++) begin
        int unsigned from_port[$];
        bit in_wave[int unsigned];
        from_port.delete();
        in_wave.delete();
        foreach (wave_keys[i])
          if (wave_ports[i] == port) begin
            from_port.push_back(wave_keys[i]);
            in_wave[wave_keys[i]] = 1;
          end
        if (from_port.size() == 0)
          continue;
        for (int i = 0; i < from_port.size() && i < order[id][port].size(); i++)
          if (!in_wave.exists(order[id][port][i])) begin
            error($sformatf({"wave of ID %0d carries %0d records of port %0d but not the older ",
                             "record %08h of that port"}, id, from_port.size(), port,
                            order[id][port][i]));
            break;
          end
      end
      foreach (wave_keys[i])
        remove_order(wave_ids[i], wave_ports[i], wave_keys[i]);
      wave_keys.delete();
      wave_ports.delete();
      wave_ids.delete();
      waves++;
      total_waves++;
    endfunction

    function void remove_order(int id, int port, int unsigned key);
      int found[$];
      found = order[id][port].find_first_index(x) with (x == key);
      if (found.size() != 0)
        order[id][port].delete(found[0]);
    endfunction

    // a wave cut short by a core reset
    function void drop_wave();
      foreach (wave_keys[i])
        remove_order(wave_ids[i], wave_ports[i], wave_keys[i]);
      wave_keys.delete();
      wave_ports.delete();
      wave_ids.delete();
    endfunction

    // Core reset takes effect: every held record is discarded and the core
    // registers return to their reset values. The descriptor table keeps its
    // contents, but the staging register clears.
    function void core_reset();
      foreach (held[key])
        discarded[key] = 1;
      total_discarded += held.num();
      held.delete();
      for (int id = 0; id < IDS; id++)
        for (int port = 0; port < PORTS; port++)
          order[id][port].delete();
      wave_keys.delete();
      wave_ports.delete();
      wave_ids.delete();
      enable = 0;
      age_limit = AGE_LIMIT_RESET;
      age_limit_unknown = 0;
      records = 0;
      range_errors = 0;
      range_flag = 0;
      waves = 0;
      staging = 0;
    endfunction

    // descriptor table
    function void desc_write_low(bit [31:0] value);
      staging = value;
    endfunction

    function void desc_write_high(int id, bit [31:0] value, realtime t_address, realtime t_done);
      desc_write_t w;
      w.t_address = t_address;
      w.t_done = t_done;
      w.entry.known = 1;
      w.entry.value = {value, staging};
      desc_history[id].push_back(w);
    endfunction

    // the write of a descriptor that a bus reset may or may not have let through
    function void desc_unknown(int id, realtime t_address, realtime t_done);
      desc_write_t w;
      w.t_address = t_address;
      w.t_done = t_done;
      w.entry.known = 0;
      w.entry.value = '0;
      desc_history[id].push_back(w);
    endfunction

    // a BIST run on the table
    function void desc_forget(realtime t_start, realtime t_end);
      for (int id = 0; id < IDS; id++)
        desc_unknown(id, t_start, t_end);
    endfunction

    // Values allowed for a descriptor seen at time t: the last write completed
    // before t, or either side of a write in flight at t.
    function void desc_allowed(int id, realtime t, output bit any, output bit [63:0] values[$]);
      desc_value_t current;
      current.known = 0;
      current.value = '0;
      any = 0;
      values.delete();
      for (int i = 0; i < desc_history[id].size(); i++) begin
        desc_write_t w;
        w = desc_history[id][i];
        if (w.t_done < t) begin
          current = w.entry;
          continue;
        end
        if (w.t_address <= t) begin
          if (!current.known || !w.entry.known)
            any = 1;
          else begin
            values.push_back(current.value);
            values.push_back(w.entry.value);
          end
          return;
        end
        break;
      end
      if (!current.known)
        any = 1;
      else
        values.push_back(current.value);
    endfunction

    function string check_desc(int id, realtime t, bit [63:0] value);
      bit any;
      bit [63:0] values[$];
      desc_allowed(id, t, any, values);
      if (any)
        return "";
      foreach (values[i])
        if (values[i] == value)
          return "";
      if (values.size() == 1)
        return $sformatf("descriptor of ID %0d is %016h, expected %016h", id, value, values[0]);
      return $sformatf("descriptor of ID %0d is %016h, expected %016h or %016h",
                       id, value, values[0], values[1]);
    endfunction

    // a read of one word of the table
    function string check_desc_word(int id, bit high, realtime t, bit [31:0] value);
      bit any;
      bit [63:0] values[$];
      desc_allowed(id, t, any, values);
      if (any)
        return "";
      foreach (values[i])
        if ((high ? values[i][63:32] : values[i][31:0]) == value)
          return "";
      return $sformatf("DESC_%s of ID %0d reads %08h, expected %08h", high ? "HI" : "LO", id, value,
                       high ? values[values.size() - 1][63:32] : values[values.size() - 1][31:0]);
    endfunction

    // counter history, one entry per clk cycle
    function void snapshot(longint cycle, bit unsure);
      int slot;
      slot = int'(cycle % HISTORY);
      history_records[slot] = records;
      history_range_errors[slot] = range_errors;
      history_waves[slot] = waves;
      history_held[slot] = held.num();
      history_flag[slot] = range_flag;
      history_unsure[slot] = unsure;
      history_cycle = cycle;
    endfunction

    // Judges a register read whose address phase fell in clk cycle first and
    // whose data phase ended in clk cycle last. Returns an empty string when
    // the value is allowed.
    function string check_read(bit [11:0] address, bit [31:0] value, longint first, longint last,
                               int mbist_running);
      longint from;
      int unsigned low_records, high_records, low_errors, high_errors, low_waves, high_waves;
      int low_held, high_held;
      bit any_flag, all_flag;
      from = first - COUNTER_LAG;
      if (from < 1)
        from = 1;
      if (address >= REG_DESC)
        return "";
      case (address)
        REG_INFO: begin
          if (value[7:0] != INFO_VERSION || value[23:16] != 8'd4 || value[31:24] != 0 ||
              value[15:8] != 8'(ids_per_slice))
            return $sformatf("INFO reads %08h, expected %08h", value,
                             {8'h00, 8'd4, 8'(ids_per_slice), INFO_VERSION});
          return "";
        end
        REG_CTRL: begin
          if (value != {31'b0, enable})
            return $sformatf("CTRL reads %08h, expected %08h", value, {31'b0, enable});
          return "";
        end
        REG_AGE_LIMIT: begin
          if (age_limit_unknown)
            return "";
          if (value != age_limit)
            return $sformatf("AGE_LIMIT reads %08h, expected %08h", value, age_limit);
          return "";
        end
        default: ;
      endcase
      if (last - from >= HISTORY || last > history_cycle)
        return "";
      for (longint c = from; c <= last; c++)
        if (history_unsure[int'(c % HISTORY)])
          return "";
      low_records = history_records[int'(from % HISTORY)];
      high_records = low_records;
      low_errors = history_range_errors[int'(from % HISTORY)];
      high_errors = low_errors;
      low_waves = history_waves[int'(from % HISTORY)];
      high_waves = low_waves;
      low_held = history_held[int'(from % HISTORY)];
      high_held = low_held;
      any_flag = 0;
      all_flag = 1;
      for (longint c = from; c <= last; c++) begin
        int slot;
        slot = int'(c % HISTORY);
        if (history_records[slot] < low_records) low_records = history_records[slot];
        if (history_records[slot] > high_records) high_records = history_records[slot];
        if (history_range_errors[slot] < low_errors) low_errors = history_range_errors[slot];
        if (history_range_errors[slot] > high_errors) high_errors = history_range_errors[slot];
        if (history_waves[slot] < low_waves) low_waves = history_waves[slot];
        if (history_waves[slot] > high_waves) high_waves = history_waves[slot];
        if (history_held[slot] < low_held) low_held = history_held[slot];
        if (history_held[slot] > high_held) high_held = history_held[slot];
        any_flag |= history_flag[slot];
        all_flag &= history_flag[slot];
      end
      case (address)
        REG_STATUS: begin
          if (value[31:3] != 0)
            return $sformatf("STATUS reads %08h, bits 31:3 must be 0", value);
          if (low_held > 0 && !value[0])
            return $sformatf("STATUS.busy is 0 while %0d or more records are held", low_held);
          if (high_held == 0 && value[0])
            return "STATUS.busy is 1 while no record is held";
          if (all_flag && !value[1])
            return "STATUS range error bit is 0 after an out-of-range record";
          if (!any_flag && value[1])
            return "STATUS range error bit is 1 with no out-of-range record since it was cleared";
          if (mbist_running >= 0 && value[2] != mbist_running[0])
            return $sformatf("STATUS.MBIST running is %0d, expected %0d", value[2], mbist_running);
        end
        REG_RANGE_ERRORS:
          if (value < low_errors || value > high_errors)
            return $sformatf("RANGE_ERRORS reads %0d, expected %0d to %0d", value, low_errors,
                             high_errors);
        REG_RECORDS:
          if (value < low_records || value > high_records)
            return $sformatf("RECORDS reads %0d, expected %0d to %0d", value, low_records,
                             high_records);
        REG_WAVES:
          if (value < low_waves || value > high_waves)
            return $sformatf("WAVES reads %0d, expected %0d to %0d", value, low_waves, high_waves);
        default:
          return $sformatf("read of %03h completed with OKAY, expected ERROR", address);
      endcase
      return "";
    endfunction

  endclass

endpackage
