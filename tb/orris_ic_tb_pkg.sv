// Random source and L2 model for the Orris-IC testbench

package orris_ic_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import orris_ic_model::*;

  // xorshift64*, so a seed gives the same run on every simulator
  class orris_ic_tb_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // One beat on the fill port
  class orris_ic_tb_beat;
    bit config_packet;
    logic [4:0] id;
    bit beat;
    logic [255:0] data;
    logic [31:0] parity;
    bit error;
    bit last;
    bit bad;
    orris_ic_request owner;
  endclass

  // A miss that the L2 still owes a fill
  class orris_ic_tb_fill;
    logic [4:0] id;
    logic [33:0] line;
    longint ready_cycle;
    int fault;
    orris_ic_request owner;
  endclass

  class orris_ic_tb_miss_record;
    longint cycle;
    logic [33:0] line;
    logic [4:0] id;
  endclass

  // Fill faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ERROR_BEAT0 = 1;
  localparam int FAULT_ERROR_BEAT1 = 2;
  localparam int FAULT_PARITY_BEAT0 = 3;
  localparam int FAULT_PARITY_BEAT1 = 4;
  localparam int FAULT_DATA_BEAT0 = 5;
  localparam int FAULT_DATA_BEAT1 = 6;
  localparam int FAULT_KINDS = 6;

  // L2 behind the miss and fill ports
  //
  // Each accepted miss gets one fill after a random latency, so fills of different ids come back out of
  // order. The two beats of a fill are sent together, and configuration packets and stray fills queued
  // by the test go out between fills. A fill is spoiled only when the model knows whose response it
  // answers.
  class orris_ic_tb_l2;
    orris_ic_reference model;
    orris_ic_tb_random random;
    int latency_min;
    int latency_max;
    int miss_ready_percent;
    int fault_percent;
    int gap_percent;
    bit hold_all;
    bit hold_second_beat;
    bit held_lines[logic [33:0]];
    int forced_fault[logic [33:0]];
    orris_ic_tb_fill waiting[$];
    orris_ic_tb_beat outgoing[$];
    orris_ic_tb_beat queued[$];
    orris_ic_tb_miss_record miss_log[$];
    longint fill_done_cycle[logic [33:0]];
    bit presented;
    int misses;
    int fills;
    int faults;

    function new(orris_ic_reference reference, longint unsigned seed);
      model = reference;
      random = new(seed ^ 64'h4c32);
      latency_min = 6;
      latency_max = 30;
      miss_ready_percent = 100;
      fault_percent = 0;
      gap_percent = 0;
      hold_all = 0;
      hold_second_beat = 0;
      presented = 0;
      misses = 0;
      fills = 0;
      faults = 0;
    endfunction

    // The L2 is reset with rst_n and owes nothing afterwards
    function void reset();
      waiting.delete();
      outgoing.delete();
      queued.delete();
      forced_fault.delete();
      presented = 0;
    endfunction

    function int owed();
      return waiting.size() + outgoing.size() + queued.size();
    endfunction

    function string take_miss(longint cycle, logic [33:0] line, logic [4:0] id);
      orris_ic_request owner;
      orris_ic_tb_fill fill;
      orris_ic_tb_miss_record record;
      bit sole;
      string error;
      error = model.miss(cycle, line, id, owner, sole);
      if (error != "") begin
        return error;
      end
      fill = new();
      fill.id = id;
      fill.line = line;
      fill.owner = owner;
      fill.ready_cycle = cycle + longint'(random.range(latency_min, latency_max));
      fill.fault = FAULT_NONE;
      if (forced_fault.exists(line)) begin
        if (!sole) begin
          return $sformatf("line %09h: a fault was asked for but two requests could own the fill", line);
        end
        fill.fault = forced_fault[line];
        forced_fault.delete(line);
      end else if (sole && fault_percent > 0 && random.percent(fault_percent)) begin
        fill.fault = random.range(1, FAULT_KINDS);
      end
      waiting.push_back(fill);
      record = new();
      record.cycle = cycle;
      record.line = line;
      record.id = id;
      miss_log.push_back(record);
      misses++;
      return "";
    endfunction

    function void queue_config(logic [2:0] bank, logic [255:0] data);
      orris_ic_tb_beat beat;
      beat = new();
      beat.config_packet = 1;
      beat.id = {bank, 2'b00};
      beat.beat = 0;
      beat.data = data;
      beat.parity = byte_parity(data);
      beat.error = 0;
      beat.last = 1;
      queued.push_back(beat);
    endfunction

    // A packet that the cache must discard: l2_fill_error set, or one parity bit inverted
    // (spoiled_byte 0 to 31; -1 keeps the parity right)
    function void queue_bad_config(logic [2:0] bank, logic [255:0] data, bit error, int spoiled_byte);
      queue_config(bank, data);
      queued[$].error = error;
      if (spoiled_byte >= 0) begin
        queued[$].parity[spoiled_byte] = !queued[$].parity[spoiled_byte];
      end
    endfunction

    // A fill for an id that has no miss outstanding
    function void queue_stray(logic [4:0] id);
      orris_ic_tb_beat beat;
      for (int b = 0; b < 2; b++) begin
        beat = new();
        beat.id = id;
        beat.beat = b[0];
        beat.data = {random.next(), random.next(), random.next(), random.next()};
        beat.parity = byte_parity(beat.data);
        beat.last = (b == 1);
        queued.push_back(beat);
      end
    endfunction

    function void release_line(logic [33:0] line);
      held_lines.delete(line);
    endfunction

    function bit line_waiting(logic [33:0] line);
      foreach (waiting[i]) begin
        if (waiting[i].line == line) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void build_fill(orris_ic_tb_fill fill);
      orris_ic_tb_beat beat;
      int spoiled_byte;
      spoiled_byte = random.below(32);
      for (int b = 0; b < 2; b++) begin
        beat = new();
        beat.id = fill.id;
        beat.beat = b[0];
        beat.data = model.fill_row(fill.line, b[0]);
        beat.parity = byte_parity(beat.data);
        beat.error = 0;
        beat.last = (b == 1);
        beat.bad = (fill.fault != FAULT_NONE);
        beat.owner = fill.owner;
        case (fill.fault)
          FAULT_ERROR_BEAT0: beat.error = (b == 0);
          FAULT_ERROR_BEAT1: beat.error = (b == 1);
          FAULT_PARITY_BEAT0: if (b == 0) beat.parity[spoiled_byte] = !beat.parity[spoiled_byte];
          FAULT_PARITY_BEAT1: if (b == 1) beat.parity[spoiled_byte] = !beat.parity[spoiled_byte];
          FAULT_DATA_BEAT0: if (b == 0) beat.data[8*spoiled_byte] = !beat.data[8*spoiled_byte];
          FAULT_DATA_BEAT1: if (b == 1) beat.data[8*spoiled_byte] = !beat.data[8*spoiled_byte];
          default: ;
        endcase
        outgoing.push_back(beat);
      end
      if (fill.fault != FAULT_NONE) begin
        faults++;
      end
    endfunction

    // One clk edge: retire the beat the cache took, then choose what to drive next
    function orris_ic_tb_beat step(longint cycle, bit taken);
      orris_ic_tb_beat beat;
      int chosen;
      if (taken) begin
        beat = outgoing.pop_front();
        presented = 0;
        if (beat.last && beat.owner != null) begin
          model.fill_delivered(beat.owner, beat.bad, cycle);
          fill_done_cycle[line_of(beat.owner.address)] = cycle;
          fills++;
        end
      end

      if (outgoing.size() == 0 && queued.size() > 0) begin
        outgoing.push_back(queued.pop_front());
        if (!outgoing[0].config_packet) begin
          outgoing.push_back(queued.pop_front());
        end
      end
      if (outgoing.size() == 0 && !hold_all) begin
        chosen = -1;
        foreach (waiting[i]) begin
          if (waiting[i].ready_cycle <= cycle && !held_lines.exists(waiting[i].line)) begin
            if (chosen < 0 || waiting[i].ready_cycle < waiting[chosen].ready_cycle) begin
              chosen = i;
            end
          end
        end
        if (chosen >= 0) begin
          build_fill(waiting[chosen]);
          waiting.delete(chosen);
        end
      end

      // A beat once shown stays until taken, and gaps go only before a fresh beat
      if (outgoing.size() == 0) begin
        return null;
      end
      if (!presented && hold_second_beat && !outgoing[0].config_packet && outgoing[0].beat) begin
        return null;
      end
      if (!presented && gap_percent > 0 && random.percent(gap_percent)) begin
        return null;
      end
      presented = 1;
      return outgoing[0];
    endfunction
  endclass

endpackage
