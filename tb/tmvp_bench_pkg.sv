// ----------------------------------------------------------------------------
// tmvp_bench_pkg.sv : common testbench state, memory image and checks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package tmvp_bench_pkg;

  import tmvp_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // A test claims each directed case that it stands for, and the case is
  // counted where its precondition is seen. A claimed case that is reached
  // fewer times than claimed fails the run, whatever the seed.
  int case_count[string];
  int case_least[string];

  function automatic void case_claim(string name, int least = 1);
    case_least[name] = least;
    if (!case_count.exists(name))
      case_count[name] = 0;
  endfunction

  function automatic void case_seen(string name);
    if (!case_count.exists(name))
      case_count[name] = 0;
    case_count[name]++;
  endfunction

  function automatic void case_report();
    foreach (case_least[name]) begin
      $display("CASE %s %0d", name, case_count[name]);
      if (case_count[name] < case_least[name])
        fail($sformatf("case %s reached %0d times, fewer than the %0d claimed", name, case_count[name],
                       case_least[name]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so a run repeats exactly whatever the simulator seeds.
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = mix64(64'(seed) ^ 64'h9E3779B97F4A7C15);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state + 64'h9E3779B97F4A7C15;
    return mix64(random_state)[31:0];
  endfunction

  // Uniform in low to high, both included
  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return random_range(0, 999) < permille;
  endfunction

  // --------------------------------------------------------------------------
  // Collocated fields held as a function of the address
  // --------------------------------------------------------------------------

  typedef struct {
    logic [31:0] base;
    int          width;
    int          height;
    bit [63:0]   seed;
    int          intra_permille;
    int          lt_permille;
  } region_t;

  region_t regions[$];

  function automatic int region_bytes(region_t region);
    return ctus_per_row(region.width) * ((region.height + 127) >> 7) * 2048;
  endfunction

  function automatic int add_region(logic [31:0] base, int width, int height, int intra_permille,
                                    int lt_permille);
    region_t region;
    region.base = {base[31:11], 11'b0};
    region.width = width;
    region.height = height;
    region.seed = 64'(random32()) << 32 | 64'(random32());
    region.intra_permille = intra_permille;
    region.lt_permille = lt_permille;
    regions.push_back(region);
    return regions.size() - 1;
  endfunction

  function automatic int find_region(logic [31:0] address);
    for (int index = regions.size() - 1; index >= 0; index--)
      if (address >= regions[index].base
          && longint'(address) < longint'(regions[index].base) + region_bytes(regions[index]))
        return index;
    return -1;
  endfunction

  function automatic int random_component(bit [63:0] bits);
    case (bits[2:0])
      3'd0, 3'd1: return signed_field(32'(bits[15:3]), 7);
      3'd2, 3'd3: return signed_field(32'(bits[15:3]), 11);
      3'd4:       return signed_field(32'(bits[23:3]), 18);
      3'd5:       return signed_field(32'(bits[23:3]), 15);
      3'd6:       return bits[3] ? MV_MAX - int'(bits[14:4]) : MV_MIN + int'(bits[14:4]);
      default:    return signed_field(32'(bits[15:3]), 9);
    endcase
  endfunction

  function automatic motion_t random_motion(bit [63:0] bits, bit pred, int lt_permille);
    motion_t motion;
    motion.pred = pred;
    motion.lt = (bits[9:0] % 1000) < lt_permille;
    case (bits[12:10])
      3'd0:    motion.distance = 0;
      3'd1:    motion.distance = signed_field(32'(bits[28:13]), 16);
      3'd2:    motion.distance = signed_field(32'(bits[20:13]), 8);
      default: motion.distance = int'(bits[16:13]) - 8;
    endcase
    motion.mvx = random_component(bits >> 29);
    motion.mvy = random_component(mix64(bits) >> 7);
    return motion;
  endfunction

  function automatic logic [63:0] region_entry(region_t region, logic [31:0] address);
    bit [63:0] bits;
    bit [63:0] bits_l0;
    bit [63:0] bits_l1;
    bits = mix64(region.seed ^ 64'(address));
    if ((bits[9:0] % 1000) < region.intra_permille)
      return '0;
    bits_l0 = mix64(bits ^ 64'h1);
    bits_l1 = mix64(bits ^ 64'h2);
    case (bits[11:10])
      2'd0:    return pack_entry(random_motion(bits_l0, 1'b1, region.lt_permille),
                                 random_motion(bits_l1, 1'b0, region.lt_permille));
      2'd1:    return pack_entry(random_motion(bits_l0, 1'b0, region.lt_permille),
                                 random_motion(bits_l1, 1'b1, region.lt_permille));
      default: return pack_entry(random_motion(bits_l0, 1'b1, region.lt_permille),
                                 random_motion(bits_l1, 1'b1, region.lt_permille));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Memory image and expected contents
  // --------------------------------------------------------------------------

  logic [63:0] memory_written[logic [31:0]];
  logic [63:0] golden_written[logic [31:0]];
  bit          golden_unknown[logic [31:0]];

  // What AXI reads return
  function automatic bit memory_read(logic [31:0] address, output logic [63:0] value);
    int index;
    if (memory_written.exists(address)) begin
      value = memory_written[address];
      return 1'b1;
    end
    index = find_region(address);
    value = '0;
    if (index < 0)
      return 1'b0;
    value = region_entry(regions[index], address);
    return 1'b1;
  endfunction

  // What a correct unit has in memory; 0 where it is not known
  function automatic bit golden_read(logic [31:0] address, output logic [63:0] value);
    int index;
    value = '0;
    if (golden_unknown.exists(address))
      return 1'b0;
    if (golden_written.exists(address)) begin
      value = golden_written[address];
      return 1'b1;
    end
    index = find_region(address);
    if (index < 0)
      return 1'b0;
    value = region_entry(regions[index], address);
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Expected write bursts
  // --------------------------------------------------------------------------

  typedef struct {
    logic [31:0]  address;
    logic [127:0] beats[16];
    int           ctu;
    bit           optional;
    bit           lost_if_missing;
  } burst_t;

  burst_t expected_bursts[$];
  int     bursts_written = 0;
  int     bursts_skipped = 0;
  int     lost_bursts = 0;
  int     responses_sent = 0;

  // AXI slave behaviour, in permille and fabric cycles
  int  ar_ready_permille = 1000;
  int  aw_ready_permille = 1000;
  int  w_ready_permille = 1000;
  int  r_valid_permille = 1000;
  int  b_valid_permille = 1000;
  int  read_latency = 4;
  int  write_latency = 2;
  int  bresp_error_next = 0;
  bit  axi_error_expected = 1'b0;

  // Refill read order, checked while fetch_order_check is set
  bit          fetch_order_check = 1'b0;
  int          fetch_regions[$];
  int          fetch_read_index = 0;
  int          fetches_started = 0;
  logic [31:0] fetch_ctu_base = '0;
  int          fetch_new_region = -1;
  int          fetch_new_after = 0;
  logic [31:0] fetch_first_new = '0;

  // Read addresses held once the fetch of the CTU at fetch_hold_base has
  // issued fetch_hold_burst bursts
  int          fetch_hold_burst = 0;
  logic [31:0] fetch_hold_base = '0;
  bit          ar_held = 1'b0;

  // Every ready and every new valid of the AXI slave held low
  bit          axi_held = 1'b0;

  // Read data held from beat read_hold_beat of the burst at read_hold_address
  // on, while read_hold is set. read_hold_reached tells that a beat waits,
  // and a fabric reset ends the hold with the burst.
  bit          read_hold = 1'b0;
  logic [31:0] read_hold_address = '0;
  int          read_hold_beat = 0;
  bit          read_hold_reached = 1'b0;

  // AXI slave activity
  int  reads_accepted = 0;
  int  reads_completed = 0;
  int  read_beats = 0;
  logic [31:0] read_done_address = '0;
  int  writes_accepted = 0;
  int  write_beats = 0;
  bit  read_active = 1'b0;
  bit  write_active = 1'b0;
  int  write_responses_waiting = 0;
  logic [31:0] open_write_addresses[$];

  // Marks every burst still expected as one that may be missing or carry no strobes
  function automatic void release_expected_bursts();
    for (int index = 0; index < expected_bursts.size(); index++) begin
      expected_bursts[index].optional = 1'b1;
      for (int entry = 0; entry < 32; entry++)
        golden_unknown[expected_bursts[index].address + 32'(entry * 8)] = 1'b1;
    end
  endfunction

  // Drops the bursts that may be missing
  function automatic void drop_optional_bursts();
    for (int index = expected_bursts.size() - 1; index >= 0; index--)
      if (expected_bursts[index].optional) begin
        if (expected_bursts[index].lost_if_missing)
          lost_bursts++;
        expected_bursts.delete(index);
        bursts_skipped++;
      end
  endfunction

  function automatic int required_bursts();
    int count;
    count = 0;
    foreach (expected_bursts[index])
      if (!expected_bursts[index].optional)
        count++;
    return count;
  endfunction

endpackage
