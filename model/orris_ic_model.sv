// Reference model of Orris-IC at its top ports

package orris_ic_model;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int PAIRS = 4;
  localparam int BANKS = 8;
  localparam int DOMAINS = 4;
  localparam int SETS = 32;

  // Port timing and limits
  localparam int IDLE_HIT_LIMIT = 12;
  localparam int LOADED_HIT_LIMIT = 28;
  localparam int LOCKSTEP_DELAY = 2;
  localparam int TAG_SWEEP_CYCLES = 32;
  localparam int MARCH_CYCLES = 2 * 640;
  localparam int BIST_CYCLE_LIMIT = 19999;
  localparam real FETCH_RATE_LIMIT = 3.5;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_0001;
  localparam int STATUS_BITS = 115;
  localparam int STATUS_BANK_BASE = 3;
  localparam int STATUS_BANK_BITS = 14;

  // Configuration registers
  localparam logic [3:0] CONFIG_WAY_MASK = 4'd0;
  localparam logic [3:0] CONFIG_SLOT_TABLE = 4'd1;
  localparam logic [3:0] CONFIG_SCRUB_INTERVAL = 4'd2;
  localparam logic [3:0] CONFIG_INJECT = 4'd3;

  // Injection kinds and status codes
  localparam int INJECT_TAG = 0;
  localparam int INJECT_DATA = 1;
  localparam int INJECT_CHECK = 2;
  localparam int INJECT_IDLE = 0;
  localparam int INJECT_BUSY = 1;
  localparam int INJECT_DONE = 2;
  localparam int INJECT_CANCELLED = 3;
  localparam int INJECT_BAD_TARGET = 4;
  localparam int INJECT_BIST_RUNNING = 5;

  // Address fields
  function automatic logic [33:0] line_of(input logic [39:0] address);
    return address[39:6];
  endfunction

  function automatic bit row_of(input logic [39:0] address);
    return address[5];
  endfunction

  function automatic logic [39:0] fetch_address(input logic [25:0] tag, input int set, input int bank,
                                                input bit row);
    logic [4:0] set_bits;
    logic [2:0] bank_bits;
    set_bits = set[4:0];
    bank_bits = bank[2:0];
    return {tag, set_bits, bank_bits, row, 5'b00000};
  endfunction

  // L2 image
  // Every 32-byte row of the L2 is a hash of the seed, the image epoch, the line and the row, so the
  // bench needs no memory array and a changed epoch changes every row.
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] image_row(input longint unsigned seed, input int epoch,
                                             input logic [33:0] line, input bit row);
    logic [255:0] data;
    logic [63:0] state;
    state = mix64(seed ^ (64'(epoch) << 48) ^ (64'(line) << 1) ^ 64'(row));
    for (int word = 0; word < 4; word++) begin
      state = mix64(state ^ 64'(word));
      data[64*word +: 64] = state;
    end
    return data;
  endfunction

  function automatic logic [31:0] byte_parity(input logic [255:0] data);
    logic [31:0] parity;
    for (int i = 0; i < 32; i++) begin
      parity[i] = ^data[8*i +: 8];
    end
    return parity;
  endfunction

  // Configuration packets
  function automatic logic [255:0] config_header(input logic [3:0] register, input bit broadcast);
    logic [255:0] data;
    data = '0;
    data[3:0] = register;
    data[4] = broadcast;
    return data;
  endfunction

  function automatic logic [255:0] way_mask_packet(input bit broadcast, input logic [7:0] mask0,
                                                   input logic [7:0] mask1, input logic [7:0] mask2,
                                                   input logic [7:0] mask3);
    logic [255:0] data;
    data = config_header(CONFIG_WAY_MASK, broadcast);
    data[39:8] = {mask3, mask2, mask1, mask0};
    return data;
  endfunction

  function automatic logic [255:0] slot_table_packet(input bit broadcast, input logic [31:0] domains);
    logic [255:0] data;
    data = config_header(CONFIG_SLOT_TABLE, broadcast);
    data[39:8] = domains;
    return data;
  endfunction

  function automatic logic [255:0] scrub_packet(input bit broadcast, input logic [15:0] interval);
    logic [255:0] data;
    data = config_header(CONFIG_SCRUB_INTERVAL, broadcast);
    data[23:8] = interval;
    return data;
  endfunction

  function automatic logic [255:0] inject_packet(input int kind, input int way, input int set, input bit row,
                                                 input int bit_a, input int bit_b, input bit two);
    logic [255:0] data;
    data = config_header(CONFIG_INJECT, 1'b0);
    data[9:8] = kind[1:0];
    data[12:10] = way[2:0];
    data[17:13] = set[4:0];
    data[18] = row;
    data[26:19] = bit_a[7:0];
    data[34:27] = bit_b[7:0];
    data[35] = two;
    return data;
  endfunction

  // Default slot table, slot s at bits 2s+1:2s
  function automatic logic [31:0] default_slot_table();
    logic [31:0] table_bits;
    int domain;
    table_bits = '0;
    domain = 0;
    for (int s = 1; s < 16; s++) begin
      if (s != 5 && s != 10 && s != 15) begin
        table_bits[2*s +: 2] = domain[1:0];
        domain = (domain + 1) % DOMAINS;
      end
    end
    return table_bits;
  endfunction

  // BIST status fields, bit 0 shifted out first
  function automatic bit status_valid(input logic [STATUS_BITS-1:0] status);
    return status[0];
  endfunction

  function automatic bit status_done(input logic [STATUS_BITS-1:0] status);
    return status[1];
  endfunction

  function automatic bit status_pass(input logic [STATUS_BITS-1:0] status);
    return status[2];
  endfunction

  function automatic bit status_bank_fail(input logic [STATUS_BITS-1:0] status, input int bank);
    return status[STATUS_BANK_BASE + STATUS_BANK_BITS*bank];
  endfunction

  function automatic int status_inject(input logic [STATUS_BITS-1:0] status, input int bank);
    return int'(status[STATUS_BANK_BASE + STATUS_BANK_BITS*bank + 11 +: 3]);
  endfunction

  function automatic int status_bits_for_bank(input int bank);
    return STATUS_BANK_BASE + STATUS_BANK_BITS*(bank + 1);
  endfunction

  // Lockstep compare: valid, the whole address and the domain, whatever valid is
  function automatic bit copies_differ(input bit valid_a, input logic [39:0] address_a,
                                       input logic [1:0] domain_a, input bit valid_b,
                                       input logic [39:0] address_b, input logic [1:0] domain_b);
    return (valid_a != valid_b) || (address_a != address_b) || (domain_a != domain_b);
  endfunction

  // One accepted fetch
  class orris_ic_request;
    int serial;
    int pair;
    logic [39:0] address;
    logic [1:0] domain;
    longint accept_cycle;
    int epoch;
    bit miss_sent;
    longint miss_cycle;
    bit filled;
    bit fill_bad;
    longint fill_cycle;

    function new(int number, int owner_pair, logic [39:0] fetch, logic [1:0] fetch_domain, longint cycle,
                 int image_epoch);
      serial = number;
      pair = owner_pair;
      address = fetch;
      domain = fetch_domain;
      accept_cycle = cycle;
      epoch = image_epoch;
    endfunction

    function string describe();
      return $sformatf("#%0d pair %0d addr %010h domain %0d accepted %0d", serial, pair, address, domain,
                       accept_cycle);
    endfunction
  endclass

  // Responses come back per pair in acceptance order, and one with the error flag low carries the image
  // row of its address with even byte parity. The flag is high exactly when a fill that the L2 marked bad,
  // or that arrived with a parity error, answered the request. Each L2 miss belongs to the oldest request
  // of its pair on that line that has not missed yet. After rst_n or a BIST run, a request may hit only a
  // line that a clean fill has brought in since, and trst_n changes nothing on this side.
  class orris_ic_reference;
    longint unsigned seed;
    int epoch;
    int serial;
    orris_ic_request outstanding[PAIRS][$];
    longint last_response_cycle[PAIRS];
    longint invalidate_cycle;
    longint present_since[logic [33:0]];
    bit [PAIRS-1:0] mismatch_history[4];

    function new(longint unsigned image_seed);
      seed = image_seed;
      epoch = 0;
      serial = 0;
      invalidate_cycle = 0;
      for (int p = 0; p < PAIRS; p++) begin
        last_response_cycle[p] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        mismatch_history[i] = '0;
      end
    endfunction

    function logic [255:0] expected_row(int row_epoch, logic [39:0] address);
      return image_row(seed, row_epoch, line_of(address), row_of(address));
    endfunction

    function logic [255:0] fill_row(logic [33:0] line, bit row);
      return image_row(seed, epoch, line, row);
    endfunction

    // rst_n: in-flight requests are lost and every tag is invalidated
    function void reset_clk(longint cycle);
      for (int p = 0; p < PAIRS; p++) begin
        outstanding[p].delete();
        last_response_cycle[p] = cycle;
      end
      present_since.delete();
      invalidate_cycle = cycle;
    endfunction

    // BIST sweep or rst_n release: requests accepted from this cycle on must miss first
    function void invalidate_lines(longint cycle);
      invalidate_cycle = cycle;
    endfunction

    function orris_ic_request accept(int pair, logic [39:0] address, logic [1:0] domain, longint cycle);
      orris_ic_request request;
      request = new(serial, pair, address, domain, cycle, epoch);
      serial++;
      outstanding[pair].push_back(request);
      return request;
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int p = 0; p < PAIRS; p++) begin
        count += outstanding[p].size();
      end
      return count;
    endfunction

    function longint oldest_accept_cycle();
      longint oldest;
      oldest = -1;
      for (int p = 0; p < PAIRS; p++) begin
        if (outstanding[p].size() > 0) begin
          if (oldest < 0 || outstanding[p][0].accept_cycle < oldest) begin
            oldest = outstanding[p][0].accept_cycle;
          end
        end
      end
      return oldest;
    endfunction

    // Miss on the L2 port. The owner is returned with sole set when no other request could own it,
    // which is when the bench may spoil the fill and still know whose response carries the error.
    function string miss(longint cycle, logic [33:0] line, logic [4:0] id, output orris_ic_request owner,
                         output bit sole);
      int pair;
      int candidates;
      owner = null;
      sole = 0;
      if (id[4:2] != line[2:0]) begin
        return $sformatf("miss id %02h names bank %0d but line %09h is in bank %0d", id, id[4:2], line,
                         line[2:0]);
      end
      pair = int'(id[1:0]);
      candidates = 0;
      foreach (outstanding[pair][i]) begin
        if (!outstanding[pair][i].miss_sent && line_of(outstanding[pair][i].address) == line) begin
          if (owner == null) begin
            owner = outstanding[pair][i];
          end
          candidates++;
        end
      end
      if (owner == null) begin
        return $sformatf("miss for line %09h id %02h, but no request of pair %0d is waiting on it", line, id,
                         pair);
      end
      owner.miss_sent = 1;
      owner.miss_cycle = cycle;
      sole = (candidates == 1);
      return "";
    endfunction

    function void fill_delivered(orris_ic_request owner, bit bad, longint cycle);
      owner.filled = 1;
      owner.fill_bad = bad;
      owner.fill_cycle = cycle;
      if (!bad) begin
        present_since[line_of(owner.address)] = cycle;
      end
    endfunction

    // Response at the port. Latency runs from the later of acceptance and the pair's previous response.
    function string respond(int pair, logic [255:0] data, logic [31:0] parity, bit error, longint cycle,
                            output int latency, output bit hit, output orris_ic_request request);
      logic [255:0] expected;
      logic [33:0] line;
      longint start;
      latency = 0;
      hit = 0;
      request = null;
      if (outstanding[pair].size() == 0) begin
        return $sformatf("pair %0d response with no request outstanding", pair);
      end
      request = outstanding[pair].pop_front();
      line = line_of(request.address);
      start = (request.accept_cycle > last_response_cycle[pair]) ? request.accept_cycle
                                                                 : last_response_cycle[pair];
      latency = int'(cycle - start);
      last_response_cycle[pair] = cycle;
      hit = !request.miss_sent;

      if (request.filled && request.fill_bad) begin
        if (!error) begin
          return $sformatf("%s: answered by a bad fill but the error flag is low", request.describe());
        end
        return "";
      end
      if (error) begin
        return $sformatf("%s: error flag high without a bad fill", request.describe());
      end
      expected = expected_row(request.epoch, request.address);
      if (data !== expected) begin
        return $sformatf("%s: data %064h, expected %064h", request.describe(), data, expected);
      end
      if (parity !== byte_parity(data)) begin
        return $sformatf("%s: parity %08h, expected %08h", request.describe(), parity, byte_parity(data));
      end
      if (hit && request.accept_cycle >= invalidate_cycle) begin
        if (!present_since.exists(line) || present_since[line] < invalidate_cycle) begin
          return $sformatf("%s: hit on a line that no fill has brought in since the tags were invalidated",
                           request.describe());
        end
      end
      return "";
    endfunction

    // Copy inputs of cycle t give the expected flag of cycle t + 2
    function void lockstep_sample(longint cycle, bit [PAIRS-1:0] mismatch);
      mismatch_history[2'(cycle)] = mismatch;
    endfunction

    function bit [PAIRS-1:0] lockstep_expected(longint cycle);
      return mismatch_history[2'(cycle - longint'(LOCKSTEP_DELAY))];
    endfunction
  endclass

endpackage
