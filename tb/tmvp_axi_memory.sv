// ----------------------------------------------------------------------------
// tmvp_axi_memory.sv : AXI4 slave memory with write-burst checks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tmvp_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import tmvp_ref_pkg::*;
  import tmvp_bench_pkg::*;

  // Inputs change this long after the edge, so no netlist clock path races them
  localparam real DRIVE_DELAY_NS = 0.3;

  // Ready and valid drop as soon as the fabric reset is asserted
  logic arready_q = 1'b0;
  logic awready_q = 1'b0;
  logic wready_q  = 1'b0;
  logic rvalid_q  = 1'b0;
  logic bvalid_q  = 1'b0;

  assign arready = arready_q && rst_n;
  assign awready = awready_q && rst_n;
  assign wready  = wready_q && rst_n;
  assign rvalid  = rvalid_q && rst_n;
  assign bvalid  = bvalid_q && rst_n;

  typedef struct {
    logic [31:0] address;
    longint      due;
  } read_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [1:0] response;
    longint     due;
  } response_t;

  longint      cycle = 0;
  int          reset_cycles = 0;
  bit          checking = 1'b0;
  read_t       reads[$];
  int          read_beat = 0;
  logic [31:0] write_addresses[$];
  beat_t       write_data[$];
  response_t   responses[$];

  // Previous cycle, for the rule that a raised valid holds its payload
  bit          ar_waiting = 1'b0;
  logic [31:0] ar_address_held = '0;
  bit          aw_waiting = 1'b0;
  logic [31:0] aw_address_held = '0;
  bit          w_waiting = 1'b0;
  logic [127:0] w_data_held = '0;

  // Next drive values
  bit          next_arready = 1'b0;
  bit          next_awready = 1'b0;
  bit          next_wready = 1'b0;
  bit          next_rvalid = 1'b0;
  bit          next_bvalid = 1'b0;

  // --------------------------------------------------------------------------
  // Burst check
  // --------------------------------------------------------------------------

  // Which expected burst, if any, carries this data
  function automatic string data_origin(beat_t beats[16]);
    bit same;
    foreach (expected_bursts[position]) begin
      same = 1'b1;
      for (int beat = 0; beat < 16; beat++)
        if (beats[beat].data != expected_bursts[position].beats[beat])
          same = 1'b0;
      if (same)
        return $sformatf(", data of the burst for %08h (CTU %0d)", expected_bursts[position].address,
                         expected_bursts[position].ctu);
    end
    return ", data of no expected burst";
  endfunction

  task automatic check_burst(logic [31:0] address, beat_t beats[16]);
    int     index;
    int     ctu;
    bit     in_order;
    burst_t expected;

    // CTUs may drain in any order, each in address order
    index = -1;
    foreach (expected_bursts[position]) begin
      if (expected_bursts[position].address != address)
        continue;
      in_order = 1'b1;
      for (int earlier = 0; earlier < position; earlier++)
        if (expected_bursts[earlier].ctu == expected_bursts[position].ctu
            && !expected_bursts[earlier].optional)
          in_order = 1'b0;
      if (in_order) begin
        index = position;
        break;
      end
    end
    if (index < 0) begin
      if (expected_bursts.size() == 0)
        fail($sformatf("AXI write burst at %08h, none expected", address));
      else
        fail($sformatf("AXI write burst at %08h is no CTU's next burst; first expected %08h (CTU %0d)%s",
                       address, expected_bursts[0].address, expected_bursts[0].ctu, data_origin(beats)));
      return;
    end
    ctu = expected_bursts[index].ctu;
    for (int earlier = index - 1; earlier >= 0; earlier--)
      if (expected_bursts[earlier].ctu == ctu) begin
        if (expected_bursts[earlier].lost_if_missing)
          lost_bursts++;
        expected_bursts.delete(earlier);
        index--;
        bursts_skipped++;
      end
    expected = expected_bursts[index];
    expected_bursts.delete(index);
    bursts_written++;
    for (int beat = 0; beat < 16; beat++) begin
      if (beats[beat].strobe == 16'hFFFF) begin
        if (beats[beat].data != expected.beats[beat])
          fail($sformatf("AXI write %08h beat %0d: data %032h, expected %032h (CTU %0d)",
                         address, beat, beats[beat].data, expected.beats[beat], expected.ctu));
      end else if (beats[beat].strobe != 16'h0000 || !expected.optional) begin
        fail($sformatf("AXI write %08h beat %0d: strobes %04h", address, beat, beats[beat].strobe));
      end
      for (int half = 0; half < 2; half++)
        if (beats[beat].strobe[half * 8 +: 8] == 8'hFF)
          memory_written[address + 32'(beat * 16 + half * 8)] = beats[beat].data[half * 64 +: 64];
    end
  endtask

  // A fetch reads its CTU's eight bursts in order, in one of the allowed
  // fields, and a fetch begun after the picture start reads the new field
  task automatic check_fetch_order(logic [31:0] address);
    int region;
    bit allowed;
    region = find_region(address);
    allowed = 1'b0;
    foreach (fetch_regions[index])
      if (fetch_regions[index] == region)
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("AXI read %08h lies in no field of the pictures under test", address));
    if (address[10:8] != 3'(fetch_read_index))
      fail($sformatf("AXI read %08h is burst %0d of its CTU, expected burst %0d", address, address[10:8],
                     fetch_read_index));
    if (fetch_read_index == 0) begin
      fetch_ctu_base = {address[31:11], 11'b0};
      fetches_started++;
      if (fetches_started == fetch_new_after + 1)
        fetch_first_new = fetch_ctu_base;
      if (fetch_new_region >= 0 && fetches_started > fetch_new_after && region != fetch_new_region)
        fail($sformatf("AXI read %08h begins a fetch after the picture start outside the new field", address));
    end else if (address[31:11] != fetch_ctu_base[31:11]) begin
      fail($sformatf("AXI read %08h leaves the CTU at %08h that its fetch began in", address, fetch_ctu_base));
    end
    fetch_read_index = (fetch_read_index + 1) % 8;
    if (fetch_hold_burst > 0 && fetch_read_index == fetch_hold_burst && fetch_ctu_base == fetch_hold_base) begin
      ar_held = 1'b1;
      fetch_hold_burst = 0;
    end
  endtask

  task automatic read_data(logic [31:0] address, output logic [127:0] data);
    logic [63:0] low;
    logic [63:0] high;
    bit          found_low;
    bit          found_high;
    found_low = memory_read(address, low);
    found_high = memory_read(address + 8, high);
    if (!found_low || !found_high)
      fail($sformatf("AXI read at %08h lies outside every field", address));
    data = {high, low};
  endtask

  // --------------------------------------------------------------------------
  // Fabric cycle
  // --------------------------------------------------------------------------

  task automatic sample();
    beat_t beats[16];

    // Reset
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 5)
        checking = 1'b1;
      if (checking && reset_cycles >= 5 && (arvalid || awvalid || wvalid || rready || bready))
        fail($sformatf("AXI valid or ready high %0d fabric cycles into reset", reset_cycles));
      reads.delete();
      write_addresses.delete();
      write_data.delete();
      responses.delete();
      read_beat = 0;
      read_hold = 1'b0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      return;
    end
    reset_cycles = 0;
    if (!checking)
      return;

    // Held payloads
    if (ar_waiting && (!arvalid || araddr != ar_address_held))
      fail("AXI read address changed or dropped before arready");
    if (aw_waiting && (!awvalid || awaddr != aw_address_held))
      fail("AXI write address changed or dropped before awready");
    if (w_waiting && (!wvalid || wdata != w_data_held))
      fail("AXI write data changed or dropped before wready");

    // Read address
    if (arvalid && arready) begin
      if (arid != 0 || arlen != 15 || arsize != 4 || arburst != 1)
        fail($sformatf("AXI read %08h: id %0d len %0d size %0d burst %0d", araddr, arid, arlen,
                       arsize, arburst));
      if (araddr[7:0] != 0)
        fail($sformatf("AXI read %08h not on a 256-byte burst boundary", araddr));
      if (fetch_order_check)
        check_fetch_order(araddr);
      reads.push_back('{araddr, cycle + read_latency});
      if ($test$plusargs("trace"))
        $display("%0.1f ns: AXI read %08h", $realtime, araddr);
      reads_accepted++;
    end
    ar_waiting = arvalid && !arready;
    ar_address_held = araddr;

    // Read data
    if (rvalid && rready) begin
      read_beats++;
      read_beat++;
      if (read_beat == 16) begin
        read_done_address = reads[0].address;
        void'(reads.pop_front());
        read_beat = 0;
        reads_completed++;
      end
    end

    // Write address and data
    if (awvalid && awready) begin
      if (awid != 0 || awlen != 15 || awsize != 4 || awburst != 1)
        fail($sformatf("AXI write %08h: id %0d len %0d size %0d burst %0d", awaddr, awid, awlen,
                       awsize, awburst));
      write_addresses.push_back(awaddr);
      if ($test$plusargs("trace"))
        $display("%0.1f ns: AXI write %08h", $realtime, awaddr);
      writes_accepted++;
    end
    aw_waiting = awvalid && !awready;
    aw_address_held = awaddr;
    if (wvalid && wready) begin
      write_data.push_back('{wdata, wstrb, wlast});
      write_beats++;
    end
    w_waiting = wvalid && !wready;
    w_data_held = wdata;
    for (int beat = 0; beat < write_data.size() && beat < 16; beat++)
      if (write_data[beat].last != (beat == 15)) begin
        fail($sformatf("AXI wlast %0d on beat %0d", write_data[beat].last, beat));
        write_data[beat].last = (beat == 15);
      end
    if (write_addresses.size() > 0 && write_data.size() >= 16) begin
      for (int beat = 0; beat < 16; beat++)
        beats[beat] = write_data.pop_front();
      check_burst(write_addresses.pop_front(), beats);
      responses.push_back('{(bresp_error_next > 0) ? 2'b10 : 2'b00, cycle + write_latency});
      if (bresp_error_next > 0)
        bresp_error_next--;
    end

    // Write response
    if (bvalid && bready) begin
      void'(responses.pop_front());
      responses_sent++;
    end
  endtask

  function automatic bit read_beat_held();
    if (!read_hold || reads[0].address != read_hold_address || read_beat < read_hold_beat)
      return 1'b0;
    read_hold_reached = 1'b1;
    return 1'b1;
  endfunction

  task automatic prepare();
    next_arready = rst_n && chance(ar_ready_permille) && !ar_held && !axi_held;
    next_awready = rst_n && chance(aw_ready_permille) && !axi_held;
    next_wready = rst_n && chance(w_ready_permille) && !axi_held;
    if (!rst_n) begin
      next_rvalid = 1'b0;
      next_bvalid = 1'b0;
    end else begin
      if (!(rvalid && !rready))
        next_rvalid = reads.size() > 0 && reads[0].due <= cycle && chance(r_valid_permille) && !axi_held
                      && !read_beat_held();
      if (!(bvalid && !bready))
        next_bvalid = responses.size() > 0 && responses[0].due <= cycle && chance(b_valid_permille)
                      && !axi_held;
    end
    read_active = reads.size() > 0;
    write_active = write_addresses.size() > 0 || write_data.size() > 0 || responses.size() > 0;
    write_responses_waiting = responses.size();
    open_write_addresses = write_addresses;
  endtask

  task automatic drive();
    arready_q = next_arready;
    awready_q = next_awready;
    wready_q = next_wready;
    rvalid_q = next_rvalid;
    rid = '0;
    rresp = '0;
    rlast = next_rvalid && read_beat == 15;
    if (next_rvalid)
      read_data(reads[0].address + 32'(read_beat * 16), rdata);
    else
      rdata = '0;
    bvalid_q = next_bvalid;
    bid = '0;
    bresp = next_bvalid ? responses[0].response : 2'b00;
  endtask

  initial begin
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    rdata = '0;
    bid = '0;
    bresp = '0;
    forever begin
      @(posedge clk);
      cycle++;
      sample();
      prepare();
      #(DRIVE_DELAY_NS);
      drive();
    end
  end

endmodule
