// ------------------------------------------------------------------
// capuchin_mmu_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module capuchin_mmu_tb;

  import capuchin_mmu_tb_pkg::*;

  // ------------------------------------------------------------------
  // Specification figures
  // ------------------------------------------------------------------

  localparam int HIT_LATENCY       = 3;
  localparam int ARRAY_LATENCY     = 7;
  localparam int MISS_BOUND        = 9;
  localparam int SWEEP_BOUND       = 600;
  localparam int THROUGHPUT_BOUND  = 1990;
  localparam int CONFIG_SETTLE     = 8;
  localparam int ARESET_SETTLE     = 12;
  localparam int MNT_GAP           = 4;
  localparam int ACK_BOUND         = 16;
  localparam int MISS_HOLD_CYCLES  = 6;
  localparam int RESPONSE_HELD     = 1;
  localparam int LIVELOCK_BOUND    = 400;
  localparam int ERAT_MIN_ENTRIES  = 16;
  localparam int ERAT_ENTRIES      = 28;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  logic   rst_n;
  logic   aresetn;
  real    period_ns;
  real    quarter_ns;
  longint edge_count;

  initial begin
    int period_ps;
    int high_ps;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps  = int'(period_ns * 1000.0 + 0.5);
    high_ps    = period_ps / 2;
    quarter_ns = real'(high_ps) / 2000.0;
    edge_count = 0;
    clk        = 1'b0;
    aclk       = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk  = 1'b1;
      aclk = ~aclk;
      edge_count++;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic         ls_req_valid      [2];
  wire          ls_req_ready      [2];
  logic [63:0]  ls_req_ea         [2];
  logic [1:0]   ls_req_priv       [2];
  logic         ls_req_store      [2];
  wire          ls_rsp_valid      [2];
  wire  [55:0]  ls_rsp_ra         [2];
  wire  [5:0]   ls_rsp_attr       [2];
  wire          ls_rsp_fault      [2];
  wire  [2:0]   ls_rsp_fault_code [2];

  logic         mnt_req_valid;
  wire          mnt_req_ready;
  logic [2:0]   mnt_req_op;
  logic         mnt_req_src;
  logic [127:0] mnt_req_data;
  wire          mnt_ack_valid;
  wire          mnt_ack_src;

  wire          wk_req_valid;
  logic         wk_req_ready;
  wire  [77:0]  wk_req_data;
  logic         wk_rsp_valid;
  wire          wk_rsp_ready;
  logic [1:0]   wk_rsp_id;
  logic         wk_rsp_fault;
  logic [127:0] wk_rsp_entry;

  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  capuchin_mmu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .aclk               (aclk),
    .aresetn            (aresetn),
    .ls0_req_valid      (ls_req_valid[0]),
    .ls0_req_ready      (ls_req_ready[0]),
    .ls0_req_ea         (ls_req_ea[0]),
    .ls0_req_priv       (ls_req_priv[0]),
    .ls0_req_store      (ls_req_store[0]),
    .ls0_rsp_valid      (ls_rsp_valid[0]),
    .ls0_rsp_ra         (ls_rsp_ra[0]),
    .ls0_rsp_attr       (ls_rsp_attr[0]),
    .ls0_rsp_fault      (ls_rsp_fault[0]),
    .ls0_rsp_fault_code (ls_rsp_fault_code[0]),
    .ls1_req_valid      (ls_req_valid[1]),
    .ls1_req_ready      (ls_req_ready[1]),
    .ls1_req_ea         (ls_req_ea[1]),
    .ls1_req_priv       (ls_req_priv[1]),
    .ls1_req_store      (ls_req_store[1]),
    .ls1_rsp_valid      (ls_rsp_valid[1]),
    .ls1_rsp_ra         (ls_rsp_ra[1]),
    .ls1_rsp_attr       (ls_rsp_attr[1]),
    .ls1_rsp_fault      (ls_rsp_fault[1]),
    .ls1_rsp_fault_code (ls_rsp_fault_code[1]),
    .mnt_req_valid      (mnt_req_valid),
    .mnt_req_ready      (mnt_req_ready),
    .mnt_req_op         (mnt_req_op),
    .mnt_req_src        (mnt_req_src),
    .mnt_req_data       (mnt_req_data),
    .mnt_ack_valid      (mnt_ack_valid),
    .mnt_ack_src        (mnt_ack_src),
    .wk_req_valid       (wk_req_valid),
    .wk_req_ready       (wk_req_ready),
    .wk_req_data        (wk_req_data),
    .wk_rsp_valid       (wk_rsp_valid),
    .wk_rsp_ready       (wk_rsp_ready),
    .wk_rsp_id          (wk_rsp_id),
    .wk_rsp_fault       (wk_rsp_fault),
    .wk_rsp_entry       (wk_rsp_entry),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Each statement draws once at most, and never inside a logical or
  // conditional operator, because simulators differ in evaluation order there.
  random_source source;

  function automatic bit [31:0] random32();
    return source.next();
  endfunction

  function automatic bit [63:0] random64();
    bit [31:0] upper;
    bit [31:0] lower;
    upper = random32();
    lower = random32();
    return {upper, lower};
  endfunction

  function automatic bit [127:0] random128();
    bit [63:0] upper;
    bit [63:0] lower;
    upper = random64();
    lower = random64();
    return {upper, lower};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  // ------------------------------------------------------------------
  // Run state and reporting
  // ------------------------------------------------------------------

  string      test_name;
  int         seed;
  bit         verbose;
  int         errors;
  longint     watchdog_edges;
  longint     check_from;
  mmu_model   model;
  array_model array;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count + 1, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void trace(string message);
    if (verbose)
      $display("edge %0d: %s", edge_count + 1, message);
  endfunction

  function automatic string lookup_text(lookup_t request);
    return $sformatf("ea %016h priv %0d store %0d", request.ea, request.priv, request.store);
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (outcome.fault)
      return $sformatf("fault %0d", outcome.code);
    return $sformatf("ra %014h attr %02h", outcome.ra, outcome.attr);
  endfunction

  // ------------------------------------------------------------------
  // Reset agent
  // ------------------------------------------------------------------

  int     core_reset_request;
  int     axi_reset_request;
  bit     core_reset_low;
  bit     axi_reset_low;
  int     core_reset_left;
  int     axi_reset_left;
  longint core_reset_first;
  longint core_reset_release;
  longint axi_reset_first;
  longint axi_reset_release;
  bit     core_reset_applied;
  bit     power_on;
  int     core_resets;
  int     axi_resets;

  function automatic bit in_core_reset(longint at_edge, int from_offset, int to_offset);
    if (core_reset_first < 0 || at_edge < core_reset_first + from_offset)
      return 1'b0;
    if (core_reset_release >= 0 && core_reset_release >= core_reset_first)
      return at_edge <= core_reset_release + to_offset;
    return 1'b1;
  endfunction

  function automatic bit in_axi_reset(longint at_edge, int from_offset, int to_offset);
    if (axi_reset_first < 0 || at_edge < axi_reset_first + from_offset)
      return 1'b0;
    if (axi_reset_release >= 0 && axi_reset_release >= axi_reset_first)
      return at_edge <= axi_reset_release + to_offset;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Lookup agent
  // ------------------------------------------------------------------

  lookup_t      ls_queue    [2][$];
  lookup_t      ls_pool     [2][$];
  bit           ls_random   [2];
  int           ls_rate     [2];
  int           ls_store_rate;
  int           ls_bad_priv_rate;
  bit           ls_busy     [2];
  lookup_t      ls_current  [2];
  lookup_record ls_inflight [2][$];
  lookup_record ls_recent   [2][$];
  lookup_record ls_last     [2];
  longint       ls_accept_log [2][$];
  longint       ls_previous_answer [2];
  longint       ls_done     [2];
  longint       ls_accepts  [2];
  int           ls_timeout;
  int           ls_worst    [2];
  int           port_walks  [2];

  function automatic lookup_t random_lookup(int port);
    lookup_t request;
    request        = ls_pool[port][random_range(0, ls_pool[port].size() - 1)];
    request.ea     = request.ea ^ 64'(random32() & 32'h0000_0FF8);
    request.store  = chance(ls_store_rate);
    if (chance(ls_bad_priv_rate))
      request.priv = 2'd3;
    return request;
  endfunction

  function automatic void refresh_keys(lookup_record record);
    outcome_t outcome;
    for (int mask = 0; mask <= model.all_mask(); mask++) begin
      outcome = model.predict(record.request, mask);
      if (outcome.translated)
        record.add_key(outcome.key);
    end
  endfunction

  function automatic void refresh_all_keys();
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < ls_inflight[port].size(); index++)
        refresh_keys(ls_inflight[port][index]);
  endfunction

  function automatic void drive_lookups();
    for (int port = 0; port < 2; port++) begin
      if (!ls_busy[port]) begin
        if (ls_queue[port].size() > 0) begin
          ls_current[port] = ls_queue[port].pop_front();
          ls_busy[port]    = 1'b1;
        end
        else if (ls_random[port] && ls_pool[port].size() > 0) begin
          if (chance(ls_rate[port])) begin
            ls_current[port] = random_lookup(port);
            ls_busy[port]    = 1'b1;
          end
        end
      end
      ls_req_valid[port] = ls_busy[port];
      if (ls_busy[port]) begin
        ls_req_ea[port]    = ls_current[port].ea;
        ls_req_priv[port]  = ls_current[port].priv;
        ls_req_store[port] = ls_current[port].store;
      end
      else begin
        ls_req_ea[port]    = random64();
        ls_req_priv[port]  = random32() % 4;
        ls_req_store[port] = random32() % 2;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Parity tokens
  // ------------------------------------------------------------------

  // A walker entry with bad parity may be answered with fault 5 by the port
  // that asked for it. The answer is required when nothing could have made
  // the waiting lookup stale between its walk and its response.
  parity_token tokens [$];
  longint      disturbed;

  function automatic bit take_token(int port, page_key_t key);
    foreach (tokens[index])
      if (tokens[index].port == port && tokens[index].key == key) begin
        tokens.delete(index);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void check_mandatory_token(int port, longint at_edge, bit parity_answer);
    int index;
    index = 0;
    while (index < tokens.size()) begin
      if (tokens[index].port == port && tokens[index].mandatory && tokens[index].delivered < at_edge) begin
        if (!parity_answer && disturbed < tokens[index].requested - 64)
          fail($sformatf("port %0d: walker entry with bad parity for key %019h (walk edge %0d) was not answered with fault 5",
                         port, tokens[index].key, tokens[index].requested));
        tokens.delete(index);
      end
      else if (at_edge - tokens[index].delivered > 4000)
        tokens.delete(index);
      else
        index++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Response check
  // ------------------------------------------------------------------

  function automatic void check_response(int port, longint at_edge);
    lookup_record record;
    outcome_t     outcomes [$];
    int           masks [$];
    bit           matched;
    bit           parity_answer;
    outcome_t     observed;
    string        expected;

    observed       = '0;
    observed.fault = ls_rsp_fault[port];
    observed.code  = ls_rsp_fault_code[port];
    observed.ra    = ls_rsp_ra[port];
    observed.attr  = ls_rsp_attr[port];
    if ((^{ls_rsp_fault[port], ls_rsp_fault_code[port], ls_rsp_ra[port], ls_rsp_attr[port]}) === 1'bx) begin
      fail($sformatf("port %0d: response with unknown bits", port));
      return;
    end
    if (ls_inflight[port].size() == 0) begin
      fail($sformatf("port %0d: response without a request (%s)", port, outcome_text(observed)));
      return;
    end

    record          = ls_inflight[port].pop_front();
    record.answered = at_edge;
    record.fault    = observed.fault;
    record.code     = observed.code;
    record.ra       = observed.ra;
    record.attr     = observed.attr;
    record.walks    = port_walks[port] - record.walks_before;

    model.allowed_outcomes(record.request, outcomes, masks);
    matched = 1'b0;
    foreach (outcomes[index])
      if (outcomes[index].fault == observed.fault && outcomes[index].code == observed.code &&
          outcomes[index].ra == observed.ra && outcomes[index].attr == observed.attr)
        matched = 1'b1;

    parity_answer = observed.fault && observed.code == CODE_PARITY && observed.ra == 0 && observed.attr == 0;
    if (!matched && parity_answer)
      foreach (outcomes[index])
        if (!matched && outcomes[index].translated && !outcomes[index].fault && model.parity_under(masks[index]))
          matched = take_token(port, outcomes[index].key);
    if (!matched && parity_answer)
      foreach (outcomes[index])
        if (!matched && outcomes[index].translated && outcomes[index].code == CODE_PROTECTION && model.parity_under(masks[index]))
          matched = take_token(port, outcomes[index].key);
    check_mandatory_token(port, at_edge, parity_answer);

    if (!matched) begin
      expected = "";
      foreach (outcomes[index])
        expected = {expected, " | ", outcome_text(outcomes[index])};
      fail($sformatf("port %0d: %s accepted at %0d answered %s, expected%s",
                     port, lookup_text(record.request), record.accepted, outcome_text(observed), expected));
    end

    begin
      longint start;
      int     taken;
      start = record.accepted > ls_previous_answer[port] ? record.accepted : ls_previous_answer[port];
      taken = 0;
      // The port may take a request at the edge that registers the answer
      if (at_edge - start >= MISS_HOLD_CYCLES)
        for (int index = 0; index < ls_accept_log[port].size(); index++)
          if (ls_accept_log[port][index] > start && ls_accept_log[port][index] < at_edge - 1)
            taken++;
      if (taken > 1) begin
        string edges;
        edges = "";
        for (int index = 0; index < ls_accept_log[port].size(); index++)
          if (ls_accept_log[port][index] > start)
            edges = {edges, $sformatf(" %0d", ls_accept_log[port][index])};
        fail($sformatf("port %0d took %0d requests behind the miss of %s (accepted %0d, looked up from %0d, answered %0d, accepts at%s)",
                       port, taken, lookup_text(record.request), record.accepted, start, at_edge, edges));
      end
      ls_previous_answer[port] = at_edge;
    end

    if (record.latency() > ls_worst[port])
      ls_worst[port] = record.latency();
    ls_last[port] = record;
    ls_done[port]++;
    ls_recent[port].push_back(record);
    while (ls_recent[port].size() > 8)
      void'(ls_recent[port].pop_front());
  endfunction

  function automatic void sample_lookups(longint at_edge);
    lookup_record record;
    for (int port = 0; port < 2; port++) begin
      if (at_edge >= check_from && ls_rsp_valid[port] !== 1'b0 && ls_rsp_valid[port] !== 1'b1)
        fail($sformatf("port %0d: rsp_valid unknown", port));
      if (at_edge >= check_from && ls_rsp_valid[port] === 1'b1) begin
        if (in_core_reset(at_edge, 3, 1))
          fail($sformatf("port %0d: response while in reset", port));
        else
          check_response(port, at_edge);
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (at_edge >= check_from && ls_req_ready[port] !== 1'b0 && ls_req_ready[port] !== 1'b1)
        fail($sformatf("port %0d: req_ready unknown", port));
      if (in_core_reset(at_edge, 1, 1) && ls_req_ready[port] !== 1'b0 && at_edge >= check_from)
        fail($sformatf("port %0d: req_ready high in reset", port));
      if (ls_busy[port] && ls_req_ready[port] === 1'b1) begin
        record              = new();
        record.request      = ls_current[port];
        record.accepted     = at_edge;
        record.walks_before = port_walks[port];
        refresh_keys(record);
        ls_inflight[port].push_back(record);
        ls_accept_log[port].push_back(at_edge);
        if (ls_accept_log[port].size() > 32)
          void'(ls_accept_log[port].pop_front());
        ls_busy[port] = 1'b0;
        ls_accepts[port]++;
      end
      if (ls_inflight[port].size() > 0 && at_edge - ls_inflight[port][0].accepted > ls_timeout)
        fail($sformatf("port %0d: no response to %s accepted at %0d", port,
                       lookup_text(ls_inflight[port][0].request), ls_inflight[port][0].accepted));
    end
  endfunction

  // ------------------------------------------------------------------
  // Walker agent
  // ------------------------------------------------------------------

  walk_record walks [$];
  walk_record walk_current;
  int         walk_latency_min;
  int         walk_latency_max;
  int         walk_long_rate;
  bit         walk_reorder;
  bit         walk_hold;
  bit         walk_hold_before_reset;
  int         walk_bad_parity_rate;
  int         walk_bad_parity_next;
  int         walk_ready_rate;
  int         walk_count;
  int         walk_bad_count;
  walk_record last_walk [2];
  bit         walk_request_held;
  bit [77:0]  walk_request_data;

  function automatic void drive_walker();
    int choice;
    if (walk_current == null) begin
      choice = -1;
      foreach (walks[index])
        if (!walks[index].held && walks[index].due <= edge_count + 1) begin
          if (choice < 0)
            choice = index;
          else if (walk_reorder) begin
            if (chance(400))
              choice = index;
          end
          else if (walks[index].due < walks[choice].due)
            choice = index;
        end
      if (choice >= 0)
        walk_current = walks[choice];
    end
    wk_rsp_valid = walk_current != null;
    if (walk_current != null) begin
      wk_rsp_id    = walk_current.id;
      wk_rsp_fault = walk_current.fault;
      wk_rsp_entry = walk_current.entry;
    end
    else begin
      wk_rsp_id    = random32() % 4;
      wk_rsp_fault = random32() % 2;
      wk_rsp_entry = random128();
    end
    wk_req_ready = chance(walk_ready_rate);
  endfunction

  function automatic bit walk_port_outstanding(int port);
    foreach (walks[index])
      if (walks[index].id[0] == port)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit id_busy(bit [1:0] id);
    foreach (walks[index])
      if (walks[index].id == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // Walk id reuse
  longint walk_response_edge [4];
  bit     walk_reuse_pending [4];
  bit     walk_presented;
  int     walk_reuses;
  int     walk_reuse_gap;
  int     walk_earliest;

  // A walk response accepted at edge R stays in the block's response
  // register until R+1, where it is taken or dropped. A request presented
  // with its id up to R+1 could be answered by that response.
  function automatic void check_walk_reuse(longint at_edge);
    bit [1:0] id;
    bit       first;
    longint   gap;

    if (wk_rsp_valid === 1'b1 && wk_rsp_ready === 1'b1) begin
      walk_response_edge[wk_rsp_id] = at_edge;
      walk_reuse_pending[wk_rsp_id] = 1'b1;
    end

    first          = !walk_presented;
    walk_presented = wk_req_valid === 1'b1 && wk_req_ready !== 1'b1;
    if (at_edge < check_from || wk_req_valid !== 1'b1 || (^wk_req_data[77:76]) === 1'bx)
      return;
    id  = wk_req_data[77:76];
    gap = at_edge - walk_response_edge[id];
    if (walk_response_edge[id] >= 0 && gap <= RESPONSE_HELD)
      fail($sformatf("walk id %0d requested while the response accepted on it at edge %0d is still held",
                     id, walk_response_edge[id]));

    if (first && walk_reuse_pending[id]) begin
      walk_reuse_pending[id] = 1'b0;
      walk_reuses++;
      if (walk_reuse_gap < 0 || gap < walk_reuse_gap)
        walk_reuse_gap = int'(gap);
    end
  endfunction

  function automatic void sample_walker(longint at_edge);
    walk_record walk;
    page_key_t  key;
    pte_t       pte;
    int         port;
    bit         known;
    bit         corrupt;
    int         group;

    if (at_edge >= check_from && wk_rsp_ready !== 1'b0 && wk_rsp_ready !== 1'b1)
      fail("wk_rsp_ready unknown");
    if (in_core_reset(at_edge, 1, 1) && wk_rsp_ready !== 1'b0 && at_edge >= check_from)
      fail("wk_rsp_ready high in reset");

    if (at_edge >= check_from && wk_req_valid !== 1'b0 && wk_req_valid !== 1'b1)
      fail("wk_req_valid unknown");
    if (wk_req_valid === 1'b1 && in_core_reset(at_edge, 1, 1) && at_edge >= check_from)
      fail("wk_req_valid high in reset");
    if (walk_request_held && !in_core_reset(at_edge, 1, 1) && (wk_req_valid !== 1'b1 || wk_req_data !== walk_request_data))
      fail($sformatf("walk request %020h withdrawn or changed before the walker took it", walk_request_data));
    walk_request_held = wk_req_valid === 1'b1 && !wk_req_ready;
    walk_request_data = wk_req_data;
    if (at_edge >= check_from && wk_req_valid === 1'b1 && wk_req_ready) begin
      if ((^wk_req_data) === 1'bx) begin
        fail("walk request with unknown bits");
        return;
      end
      key  = wk_req_data[75:0];
      port = wk_req_data[76];
      if (id_busy(wk_req_data[77:76]))
        fail($sformatf("walk issued on busy id %0d", wk_req_data[77:76]));
      known = 1'b0;
      for (int index = 0; index < ls_inflight[port].size(); index++)
        if (ls_inflight[port][index].has_key(key))
          known = 1'b1;
      for (int index = 0; index < ls_recent[port].size(); index++)
        if (ls_recent[port][index].has_key(key) && at_edge - ls_recent[port][index].answered < 512)
          known = 1'b1;
      if (!known)
        fail($sformatf("port %0d: walk for key %019h that no lookup needs", port, key));

      walk        = new();
      walk.id     = wk_req_data[77:76];
      walk.key    = key;
      walk.issued = at_edge;
      walk.due    = at_edge + random_range(walk_latency_min, walk_latency_max);
      if (chance(walk_long_rate))
        walk.due += random_range(80, 160);
      walk.held   = walk_hold;
      pte         = model.walker_pte(key);
      walk.fault  = pte.fault;
      if (pte.fault)
        walk.entry = random128();
      else
        walk.entry = array_entry(key, pte);
      corrupt = 1'b0;
      if (!pte.fault) begin
        if (walk_bad_parity_next > 0) begin
          walk_bad_parity_next--;
          corrupt = 1'b1;
        end
        else
          corrupt = chance(walk_bad_parity_rate);
      end
      if (corrupt) begin
        group                = random_range(0, 7);
        walk.entry[2 + group] = ~walk.entry[2 + group];
        walk.bad_parity      = 1'b1;
        walk_bad_count++;
      end
      walks.push_back(walk);
      trace($sformatf("walk id %0d issued for key %019h", walk.id, key));
      last_walk[port] = walk;
      walk_count++;
      port_walks[port]++;
    end

    // Responses after requests, so that an id is busy up to its response edge
    if (walk_current != null && wk_rsp_ready === 1'b1) begin
      walk_current.delivered = at_edge;
      if (at_edge == walk_current.issued + 1)
        walk_earliest++;
      if (walk_current.before_reset)
        trace($sformatf("walk id %0d answered, issued before the reset", walk_current.id));
      else
        trace($sformatf("walk id %0d answered", walk_current.id));
      foreach (walks[index])
        if (walks[index] == walk_current) begin
          walks.delete(index);
          break;
        end
      if (walk_current.bad_parity && !walk_current.fault) begin
        parity_token token;
        token           = new();
        token.port      = walk_current.id[0];
        token.key       = walk_current.key;
        token.requested = walk_current.issued;
        token.delivered = at_edge;
        token.mandatory = !walk_current.before_reset && disturbed < walk_current.issued - 64 &&
                          model.pending.size() == 0 && model.parity;
        tokens.push_back(token);
      end
      walk_current = null;
    end
  endfunction

  // ------------------------------------------------------------------
  // Maintenance agent
  // ------------------------------------------------------------------

  mnt_record mnt_queue [$];
  mnt_record mnt_current;
  mnt_record mnt_outstanding [$];
  longint    mnt_last_ack;
  int        mnt_accepted_count;
  int        mnt_acked_count;
  bit        mnt_reset_with_next;
  int        mnt_reset_offset;
  int        mnt_reset_cycles;

  function automatic void drive_maintenance();
    if (mnt_current == null && mnt_queue.size() > 0) begin
      if (!mnt_reset_with_next)
        mnt_current = mnt_queue.pop_front();
      else if (mnt_req_ready === 1'b1 && !core_reset_low && core_reset_request == 0) begin
        mnt_current = mnt_queue.pop_front();
        mnt_reset_with_next = 1'b0;
        if (mnt_reset_offset == 0)
          core_reset_request = mnt_reset_cycles;
        else
          fork_reset_later(mnt_reset_offset, mnt_reset_cycles);
      end
    end
    mnt_req_valid = mnt_current != null;
    if (mnt_current != null) begin
      mnt_req_op   = mnt_current.op;
      mnt_req_src  = mnt_current.src;
      mnt_req_data = mnt_current.data;
    end
    else begin
      mnt_req_op   = random32() % 8;
      mnt_req_src  = random32() % 2;
      mnt_req_data = random128();
    end
  endfunction

  int reset_later_countdown;
  int reset_later_cycles;

  // The countdown starts in the next step, so offset 1 lands one edge after the acceptance
  function automatic void fork_reset_later(int offset, int cycles);
    reset_later_countdown = offset + 1;
    reset_later_cycles    = cycles;
  endfunction

  function automatic int ack_bound(bit [2:0] op);
    return op == OP_TLBIE_LPID ? SWEEP_BOUND : ACK_BOUND;
  endfunction

  function automatic void add_maintenance_events(mnt_record record, longint at_edge);
    model_event_t change;
    change          = blank_event();
    change.start    = at_edge;
    change.deadline = -1;
    case (record.op)
      OP_SLBMTE: begin
        change.kind    = EVENT_SLB_WRITE;
        change.slot    = record.data[94:90];
        change.segment = {record.data[89], record.data[88], record.data[87:86], record.data[85:50], record.data[49:0]};
        record.events.push_back(model.add(change));
      end
      OP_SLBIE: begin
        change.kind = EVENT_SLB_INVAL_EA;
        change.ea   = record.data[63:0];
        record.events.push_back(model.add(change));
      end
      OP_SLBIA, OP_TLBIA: begin
        change.kind = EVENT_SLB_INVAL_ALL;
        record.events.push_back(model.add(change));
      end
      default: ;
    endcase
  endfunction

  function automatic void sample_maintenance(longint at_edge);
    mnt_record record;

    if (at_edge >= check_from && mnt_ack_valid !== 1'b0 && mnt_ack_valid !== 1'b1)
      fail("mnt_ack_valid unknown");
    if (at_edge >= check_from && mnt_ack_valid === 1'b1) begin
      if (in_core_reset(at_edge, 2, 1))
        fail("acknowledge while in reset");
      if (mnt_outstanding.size() == 0)
        fail("acknowledge without an operation");
      else begin
        record       = mnt_outstanding.pop_front();
        record.acked = at_edge;
        trace($sformatf("op %0d acknowledged", record.op));
        if (mnt_ack_src !== record.src)
          fail($sformatf("acknowledge of op %0d echoes src %b, expected %b", record.op, mnt_ack_src, record.src));
        if (record.ack_after_reset && at_edge > core_reset_first + 1 &&
            (core_reset_release < 0 || at_edge != core_reset_release + 2))
          fail($sformatf("op %0d pending at the reset acknowledged at %0d, expected %0d (reset ended at %0d)",
                         record.op, at_edge, core_reset_release + 2, core_reset_release));
        if (!record.ack_after_reset && at_edge - record.accepted > ack_bound(record.op))
          fail($sformatf("op %0d acknowledged %0d cycles after acceptance, bound %0d", record.op,
                         at_edge - record.accepted, ack_bound(record.op)));
        foreach (record.events[index])
          model.set_deadline(record.events[index], at_edge);
        mnt_last_ack = at_edge;
        mnt_acked_count++;
      end
    end

    if (at_edge >= check_from && mnt_req_ready !== 1'b0 && mnt_req_ready !== 1'b1)
      fail("mnt_req_ready unknown");
    if (in_core_reset(at_edge, 1, 1) && mnt_req_ready !== 1'b0 && at_edge >= check_from)
      fail("mnt_req_ready high in reset");
    if (mnt_current != null && mnt_req_ready === 1'b1) begin
      record = mnt_current;
      if (mnt_outstanding.size() > 0)
        fail($sformatf("op %0d accepted while op %0d awaits its acknowledge", record.op, mnt_outstanding[0].op));
      // A core reset after the acknowledge ends the gap early, at m+2
      if (mnt_last_ack >= 0 && at_edge - mnt_last_ack < MNT_GAP &&
          !(core_reset_first >= mnt_last_ack - 2 && core_reset_release >= core_reset_first &&
            at_edge >= core_reset_release + 2))
        fail($sformatf("op %0d accepted %0d cycles after the last acknowledge", record.op, at_edge - mnt_last_ack));
      record.accepted = at_edge;
      trace($sformatf("op %0d accepted, data %032h", record.op, record.data));
      if (core_reset_low && at_edge == core_reset_first)
        record.ack_after_reset = 1'b1;
      add_maintenance_events(record, at_edge);
      refresh_all_keys();
      mnt_outstanding.push_back(record);
      mnt_current = null;
      mnt_accepted_count++;
    end

    if (mnt_outstanding.size() > 0 && !mnt_outstanding[0].overdue) begin
      record = mnt_outstanding[0];
      if (!record.ack_after_reset && at_edge - record.accepted > ack_bound(record.op)) begin
        fail($sformatf("op %0d accepted at %0d not acknowledged within %0d cycles", record.op, record.accepted,
                       ack_bound(record.op)));
        record.overdue = 1'b1;
      end
      if (record.ack_after_reset && !core_reset_low && core_reset_release >= core_reset_first &&
          at_edge > core_reset_release + 2) begin
        fail($sformatf("op %0d pending at the reset not acknowledged at %0d", record.op, core_reset_release + 2));
        record.overdue = 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI agent
  // ------------------------------------------------------------------

  axi_record axi_writes [$];
  axi_record axi_reads  [$];
  axi_record axi_write_current;
  axi_record axi_read_current;
  bit        axi_aw_done;
  bit        axi_w_done;
  bit        axi_b_seen;
  int        axi_aw_wait;
  int        axi_w_wait;
  bit        axi_ar_done;
  bit        axi_r_seen;
  bit        axi_ar_fresh;
  bit        axi_overlap;
  bit        axi_early_aw;
  bit        axi_early_w;
  longint    axi_write_started;
  longint    axi_read_started;
  int        axi_ready_rate;
  bit [7:0]  reg_lpid;
  bit [1:0]  reg_enable;
  bit        reg_arm;
  bit [2:0]  reg_group;
  int        axi_config_writes;
  longint    inject_written;

  function automatic void reset_registers();
    reg_lpid   = 8'd0;
    reg_enable = 2'b11;
    reg_arm    = 1'b0;
    reg_group  = 3'd0;
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address);
    case (address & 12'hFFC)
      REG_LPID:   return {24'd0, reg_lpid};
      REG_ENABLE: return {30'd0, reg_enable};
      REG_INJECT: return {28'd0, reg_group, reg_arm};
      default:    return 32'd0;
    endcase
  endfunction

  function automatic void drive_axi();
    axi_record address_source;
    axi_record data_source;
    if (axi_reset_low || (axi_reset_first >= 0 && axi_reset_release < axi_reset_first)) begin
      axi_awvalid  = 1'b0;
      axi_wvalid   = 1'b0;
      axi_arvalid  = 1'b0;
      axi_early_aw = 1'b0;
      axi_early_w  = 1'b0;
      axi_bready   = random32() % 2;
      axi_rready   = random32() % 2;
      return;
    end
    if (axi_write_current == null && axi_writes.size() > 0) begin
      axi_write_current = axi_writes.pop_front();
      axi_aw_done       = 1'b0;
      axi_w_done        = 1'b0;
      axi_b_seen        = 1'b0;
      axi_aw_wait       = axi_write_current.address_delay;
      axi_w_wait        = axi_write_current.data_delay;
      axi_write_started = edge_count + 1;
    end
    address_source = null;
    data_source    = null;
    if (axi_write_current != null) begin
      if (!axi_aw_done && axi_aw_wait == 0)
        address_source = axi_write_current;
      if (!axi_w_done && axi_w_wait == 0)
        data_source = axi_write_current;
      if (!axi_aw_done && axi_aw_wait > 0)
        axi_aw_wait--;
      if (!axi_w_done && axi_w_wait > 0)
        axi_w_wait--;
    end

    // Next write offered while the current one waits for its response
    if (axi_overlap && axi_write_current != null && axi_aw_done && axi_w_done && axi_writes.size() > 0) begin
      if (axi_writes[0].address_delay == 0)
        address_source = axi_writes[0];
      if (axi_writes[0].data_delay == 0)
        data_source = axi_writes[0];
    end
    axi_awvalid  = address_source != null;
    axi_wvalid   = data_source != null;
    axi_early_aw = axi_awvalid && address_source != axi_write_current;
    axi_early_w  = axi_wvalid && data_source != axi_write_current;
    if (axi_awvalid)
      axi_awaddr = address_source.address;
    else
      axi_awaddr = random32();
    if (axi_wvalid) begin
      axi_wdata = data_source.data;
      axi_wstrb = data_source.strobe;
    end
    else begin
      axi_wdata = random32();
      axi_wstrb = random32();
    end
    axi_bready = chance(axi_ready_rate);

    if (axi_read_current == null && axi_reads.size() > 0) begin
      axi_read_current = axi_reads.pop_front();
      axi_ar_done      = 1'b0;
      axi_r_seen       = 1'b0;
      axi_read_started = edge_count + 1;
    end
    axi_arvalid = axi_read_current != null && !axi_ar_done;
    if (axi_arvalid)
      axi_araddr = axi_read_current.address;
    else
      axi_araddr = random32();
    axi_rready  = chance(axi_ready_rate);
  endfunction

  function automatic void axi_write_accepted(axi_record record, longint at_edge);
    model_event_t change;
    bit           touches;
    record.accepted = at_edge;
    trace($sformatf("AXI write %03h data %08h strobe %b accepted", record.address, record.data, record.strobe));
    touches = record.strobe[0] && ((record.address & 12'hFFC) == REG_LPID || (record.address & 12'hFFC) == REG_ENABLE);
    if (record.strobe[0])
      case (record.address & 12'hFFC)
        REG_LPID:   reg_lpid   = record.data[7:0];
        REG_ENABLE: reg_enable = record.data[1:0];
        REG_INJECT: begin
          reg_arm        = record.data[0];
          reg_group      = record.data[3:1];
          inject_written = at_edge;
        end
        default: ;
      endcase
    if (touches) begin
      change          = blank_event();
      change.kind     = EVENT_CONFIG;
      change.start    = at_edge;
      change.deadline = -1;
      change.lpid     = reg_lpid;
      change.xlate    = reg_enable[0];
      change.parity   = reg_enable[1];
      record.config_event = model.add(change);
      refresh_all_keys();
      axi_config_writes++;
    end
  endfunction

  function automatic void sample_axi(longint at_edge);
    bit in_reset;
    bit handshake;

    if (at_edge >= check_from + 4 && (^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}) === 1'bx)
      fail("AXI handshake output unknown");
    if (in_axi_reset(at_edge, 2, 2) && at_edge >= check_from &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail("AXI ready high in reset");
    if (in_axi_reset(at_edge, 6, 2) && at_edge >= check_from && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail("AXI response valid in reset");
    in_reset = in_axi_reset(at_edge, 0, 2) || at_edge < check_from + 4;

    // Channels without a transfer in progress are ready
    if (!in_reset) begin
      if ((axi_write_current == null || !axi_aw_done) && axi_awready !== 1'b1 && !axi_b_seen)
        fail("axi_awready low with no write address taken");
      if ((axi_write_current == null || !axi_w_done) && axi_wready !== 1'b1 && !axi_b_seen)
        fail("axi_wready low with no write data taken");
      if ((axi_read_current == null || !axi_ar_done) && axi_arready !== 1'b1)
        fail("axi_arready low with no read in progress");
    end

    // Read address first, so that a write at the same edge counts as later
    if (!in_reset && axi_read_current != null && !axi_ar_done && axi_arvalid && axi_arready === 1'b1) begin
      axi_ar_done               = 1'b1;
      axi_ar_fresh              = 1'b1;
      axi_read_current.accepted = at_edge;
      axi_read_current.expected = register_value(axi_read_current.address);
    end

    // One write at a time, so nothing is taken until the B handshake
    if (!in_reset && axi_write_current != null) begin
      if (axi_aw_done && axi_awready === 1'b1)
        fail($sformatf("axi_awready high while the write to %03h is in progress", axi_write_current.address));
      if (axi_w_done && axi_wready === 1'b1)
        fail($sformatf("axi_wready high while the write to %03h is in progress", axi_write_current.address));
      if (axi_early_aw && axi_awready === 1'b1)
        fail($sformatf("AW handshake for %03h while the write response to %03h is outstanding",
                       axi_awaddr, axi_write_current.address));
      if (axi_early_w && axi_wready === 1'b1)
        fail($sformatf("W handshake while the write response to %03h is outstanding", axi_write_current.address));
    end

    // Write response
    if (axi_bvalid === 1'b1 && !in_reset) begin
      if (axi_write_current == null)
        fail("write response without a write");
      else if (axi_write_current.accepted < 0)
        fail("write response without a write");
      else begin
        if (!axi_b_seen && at_edge != axi_write_current.accepted + 4)
          fail($sformatf("write to %03h accepted at %0d answered at %0d, expected %0d", axi_write_current.address,
                         axi_write_current.accepted, at_edge, axi_write_current.accepted + 4));
        if (axi_bresp !== 2'b00)
          fail($sformatf("write to %03h answered bresp %b", axi_write_current.address, axi_bresp));
        if (!axi_b_seen)
          trace($sformatf("AXI write %03h answered", axi_write_current.address));
        axi_b_seen = 1'b1;
        if (axi_bready) begin
          if (axi_write_current.config_event != 0)
            model.set_deadline(axi_write_current.config_event, at_edge + CONFIG_SETTLE);
          axi_write_current.done = at_edge;
          axi_write_current      = null;
        end
      end
    end
    else if (!in_reset && axi_write_current != null) begin
      if (axi_b_seen)
        fail("bvalid fell before bready");
      else if (axi_write_current.accepted >= 0 && at_edge == axi_write_current.accepted + 4)
        fail($sformatf("no write response to %03h at %0d", axi_write_current.address, at_edge));
    end

    // Write address and data
    if (!in_reset && axi_write_current != null && !axi_b_seen) begin
      handshake = 1'b0;
      if (axi_awvalid && axi_awready === 1'b1 && !axi_aw_done) begin
        axi_aw_done = 1'b1;
        handshake   = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1 && !axi_w_done) begin
        axi_w_done = 1'b1;
        handshake  = 1'b1;
      end
      if (handshake && axi_aw_done && axi_w_done)
        axi_write_accepted(axi_write_current, at_edge);
      if (at_edge - axi_write_started > 800)
        fail($sformatf("write to %03h not answered", axi_write_current.address));
    end

    // Read data
    if (axi_rvalid === 1'b1 && !in_reset) begin
      if (axi_read_current == null || !axi_ar_done || axi_ar_fresh)
        fail("read data without a read");
      else begin
        if (!axi_r_seen && at_edge != axi_read_current.accepted + 4)
          fail($sformatf("read of %03h accepted at %0d answered at %0d, expected %0d", axi_read_current.address,
                         axi_read_current.accepted, at_edge, axi_read_current.accepted + 4));
        if (axi_rresp !== 2'b00)
          fail($sformatf("read of %03h answered rresp %b", axi_read_current.address, axi_rresp));
        case (axi_read_current.address & 12'hFFC)
          REG_PERR_LOG:
            if (axi_rdata[31:15] !== 17'd0)
              fail($sformatf("PERR_LOG reads %08h", axi_rdata));
          REG_INJECT: begin
            if (axi_rdata !== axi_read_current.expected && axi_rdata !== (axi_read_current.expected & ~32'd1))
              fail($sformatf("INJECT reads %08h, expected %08h", axi_rdata, axi_read_current.expected));
            if (axi_rdata[0] === 1'b0 && reg_arm && inject_written < axi_read_current.accepted)
              reg_arm = 1'b0;
          end
          default:
            if (axi_rdata !== axi_read_current.expected)
              fail($sformatf("read of %03h returned %08h, expected %08h", axi_read_current.address, axi_rdata,
                             axi_read_current.expected));
        endcase
        if (!axi_r_seen)
          trace($sformatf("AXI read %03h returned %08h", axi_read_current.address, axi_rdata));
        axi_read_current.read_data = axi_rdata;
        axi_r_seen                 = 1'b1;
        if (axi_rready) begin
          axi_read_current.done = at_edge;
          axi_read_current      = null;
        end
      end
    end
    else if (!in_reset && axi_read_current != null) begin
      if (axi_r_seen)
        fail("rvalid fell before rready");
      else if (axi_ar_done && at_edge == axi_read_current.accepted + 4)
        fail($sformatf("no read data for %03h at %0d", axi_read_current.address, at_edge));
    end
    axi_ar_fresh = 1'b0;
    if (axi_read_current != null)
      if (at_edge - axi_read_started > 800)
        fail($sformatf("read of %03h not answered", axi_read_current.address));
  endfunction

  // ------------------------------------------------------------------
  // Reset bookkeeping
  // ------------------------------------------------------------------

  function automatic void drive_resets();
    if (reset_later_countdown > 0) begin
      reset_later_countdown--;
      if (reset_later_countdown == 0)
        core_reset_request = reset_later_cycles;
    end
    if (core_reset_request > 0 && !core_reset_low) begin
      core_reset_low     = 1'b1;
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      rst_n              = 1'b0;
    end
    else if (core_reset_low) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        core_reset_low = 1'b0;
        rst_n          = 1'b1;
      end
    end

    // The AXI reset changes only ahead of an aclk edge
    if (!aclk) begin
      if (axi_reset_request > 0 && !axi_reset_low) begin
        axi_reset_low     = 1'b1;
        axi_reset_left    = axi_reset_request;
        axi_reset_request = 0;
        aresetn           = 1'b0;
      end
      else if (axi_reset_low) begin
        axi_reset_left--;
        if (axi_reset_left <= 0) begin
          axi_reset_low = 1'b0;
          aresetn       = 1'b1;
        end
      end
    end
  endfunction

  function automatic void begin_core_reset(longint at_edge);
    trace("core reset asserted");
    core_reset_first   = at_edge;
    core_reset_release = -1;
    core_reset_applied = 1'b0;
    power_on           = 1'b0;
    core_resets++;
    foreach (mnt_outstanding[index])
      if (mnt_outstanding[index].accepted < at_edge)
        mnt_outstanding[index].ack_after_reset = 1'b1;
  endfunction

  // Requests in flight are discarded, the SLB is emptied and the array
  // holds nothing, so every page-table change counts as done.
  function automatic void apply_core_reset(longint at_edge);
    lookup_record record;
    int           index;
    core_reset_applied = 1'b1;
    for (int port = 0; port < 2; port++) begin
      ls_previous_answer[port] = at_edge;
      while (ls_inflight[port].size() > 0) begin
        record          = ls_inflight[port].pop_front();
        record.answered = at_edge;
        ls_recent[port].push_back(record);
      end
    end
    index = 0;
    while (index < model.pending.size()) begin
      case (model.pending[index].kind)
        EVENT_SLB_WRITE, EVENT_SLB_INVAL_EA, EVENT_SLB_INVAL_ALL: model.pending.delete(index);
        EVENT_GEN_PAGE, EVENT_GEN_LPID, EVENT_GEN_ALL: begin
          model.apply_committed(model.pending[index]);
          model.pending.delete(index);
        end
        default: index++;
      endcase
    end
    model.clear_slb();
    foreach (walks[walk])
      walks[walk].before_reset = 1'b1;
    if (walk_current != null)
      walk_current.before_reset = 1'b1;
    if (walk_hold_before_reset)
      foreach (walks[walk])
        walks[walk].held = 1'b1;
  endfunction

  // Both resets together also clear the walk ids and the pending operation
  function automatic void apply_power_on();
    trace("power-on reset");
    power_on = 1'b1;
    walks.delete();
    walk_current = null;
    tokens.delete();
    foreach (mnt_outstanding[op])
      mnt_outstanding[op].aborted = 1'b1;
    mnt_outstanding.delete();
  endfunction

  function automatic void begin_axi_reset(longint at_edge);
    model_event_t change;
    trace("AXI reset asserted");
    axi_reset_first   = at_edge;
    axi_reset_release = -1;
    axi_resets++;
    if (axi_write_current != null) begin
      axi_write_current.aborted = 1'b1;
      axi_write_current.done    = at_edge;
      if (axi_write_current.config_event != 0)
        model.set_deadline(axi_write_current.config_event, at_edge + ARESET_SETTLE);
      axi_write_current = null;
    end
    if (axi_read_current != null) begin
      axi_read_current.aborted = 1'b1;
      axi_read_current.done    = at_edge;
      axi_read_current         = null;
    end
    reset_registers();
    change          = blank_event();
    change.kind     = EVENT_CONFIG;
    change.start    = at_edge;
    change.deadline = at_edge + ARESET_SETTLE;
    change.lpid     = 8'd0;
    change.xlate    = 1'b1;
    change.parity   = 1'b1;
    void'(model.add(change));
    refresh_all_keys();
  endfunction

  function automatic void sample_resets(longint at_edge);
    if (!rst_n && (core_reset_first < 0 || core_reset_release >= core_reset_first))
      begin_core_reset(at_edge);
    if (rst_n && core_reset_first >= 0 && core_reset_release < core_reset_first) begin
      core_reset_release = at_edge;
      trace("core reset released");
    end
    if (core_reset_first >= 0 && !core_reset_applied && at_edge >= core_reset_first + 3)
      apply_core_reset(at_edge);
    if (core_reset_first >= 0 && core_reset_release < core_reset_first && !aresetn && !power_on &&
        at_edge >= core_reset_first + 2)
      apply_power_on();
    if (!aclk) begin
      if (!aresetn && (axi_reset_first < 0 || axi_reset_release >= axi_reset_first))
        begin_axi_reset(at_edge);
      if (aresetn && axi_reset_first >= 0 && axi_reset_release < axi_reset_first)
        axi_reset_release = at_edge;
    end
  endfunction

  // ------------------------------------------------------------------
  // Cycle step
  // ------------------------------------------------------------------

  // Inputs change half a cycle before the edge that samples them, and
  // outputs are read a quarter cycle before it.
  initial begin : agents
    longint   upcoming;
    bit       axi_edge;
    bit [6:0] ready_before;
    forever begin
      @(negedge clk);
      axi_edge     = !aclk;
      ready_before = {ls_req_ready[0], ls_req_ready[1], mnt_req_ready, wk_rsp_ready, axi_awready, axi_wready, axi_arready};
      drive_lookups();
      drive_maintenance();
      drive_resets();
      drive_walker();
      if (axi_edge)
        drive_axi();
      #(quarter_ns);
      upcoming = edge_count + 1;
      if (upcoming >= check_from + 4 &&
          ready_before !== {ls_req_ready[0], ls_req_ready[1], mnt_req_ready, wk_rsp_ready, axi_awready, axi_wready, axi_arready})
        fail($sformatf("ready outputs changed with the inputs: %b before, %b after", ready_before,
                       {ls_req_ready[0], ls_req_ready[1], mnt_req_ready, wk_rsp_ready, axi_awready, axi_wready, axi_arready}));
      sample_resets(upcoming);
      sample_maintenance(upcoming);
      model.commit(upcoming);
      sample_lookups(upcoming);
      sample_walker(upcoming);
      check_walk_reuse(upcoming);
      if (axi_edge)
        sample_axi(upcoming);
      if (mnt_outstanding.size() > 0 || model.pending.size() > 0 || core_reset_low || axi_reset_low ||
          in_core_reset(upcoming, 0, 8))
        disturbed = upcoming;
      if (upcoming > watchdog_edges) begin
        fail($sformatf("watchdog: test %s still running at edge %0d", test_name, upcoming));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------------

  segment_t plan    [32];
  bit       planned [32];

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic segment_t make_segment(bit one_tb, bit [1:0] psize, bit [35:0] esid, bit [49:0] vsid);
    segment_t segment;
    segment.valid       = 1'b1;
    segment.segment_1tb = one_tb;
    segment.psize       = psize;
    segment.esid        = esid;
    segment.vsid        = vsid;
    return segment;
  endfunction

  function automatic bit [127:0] slbmte_data(int slot, segment_t segment);
    bit [127:0] data;
    data        = random128();
    data[49:0]  = segment.vsid;
    data[85:50] = segment.esid;
    data[87:86] = segment.psize;
    data[88]    = segment.segment_1tb;
    data[89]    = segment.valid;
    data[94:90] = slot;
    return data;
  endfunction

  // Segments of the standard plan lie in distinct terabytes, so no two overlap
  function automatic void standard_plan();
    foreach (planned[slot])
      planned[slot] = 1'b0;
    plan[0] = make_segment(1'b0, 2'd0, 36'h0_0000_0001, 50'h0_1234_5678_9ABC);
    plan[1] = make_segment(1'b0, 2'd1, 36'h0_0000_1002, 50'h2_0F0F_1357_2468);
    plan[2] = make_segment(1'b1, 2'd2, 36'h0_0010_0000, 50'h0_00AB_CDEF_0123);
    plan[3] = make_segment(1'b0, 2'd3, 36'h0_0000_3003, 50'h1_1111_2222_3333);
    plan[4] = make_segment(1'b0, 2'd0, 36'hF_FFFF_0004, 50'h3_FEDC_BA98_7654);
    plan[5] = make_segment(1'b0, 2'd0, 36'h0_0000_5005, 50'h0_5555_0000_5555);
    plan[6] = make_segment(1'b1, 2'd0, 36'h0_0020_0000, 50'h1_0000_0000_6666);
    plan[9] = make_segment(1'b0, 2'd2, 36'h0_0000_9009, 50'h2_9999_8888_7777);
    foreach (planned[slot])
      planned[slot] = slot <= 6 || slot == 9;
  endfunction

  function automatic bit [63:0] page_ea(segment_t segment, int index);
    int        shift;
    bit [63:0] offset;
    shift  = page_shift(segment.psize);
    offset = 64'(index) << shift;
    if (segment.segment_1tb)
      return {segment.esid[35:12], offset[39:0]};
    return {segment.esid, offset[27:0]};
  endfunction

  function automatic lookup_t make_lookup(bit [63:0] ea, bit [1:0] priv, bit store);
    lookup_t request;
    request.ea    = ea;
    request.priv  = priv;
    request.store = store;
    return request;
  endfunction

  function automatic bit [63:0] unmapped_ea(int index);
    return {36'h0_0000_7007, 28'(index) << 12};
  endfunction

  // Pool of pages over every planned segment, offsets spread within each page
  function automatic void fill_pool(int port, int pages);
    lookup_t   request;
    int        slot;
    int        limit;
    bit [63:0] offset_bits;
    ls_pool[port].delete();
    for (int index = 0; index < pages; index++) begin
      slot = random_range(0, 9);
      if (slot == 7 || slot == 8)
        request.ea = unmapped_ea(index);
      else begin
        limit      = plan[slot].psize == 2'd2 && !plan[slot].segment_1tb ? 16 : 4096;
        offset_bits     = random64() & ((64'd1 << page_shift(plan[slot].psize)) - 1);
        request.ea = page_ea(plan[slot], random_range(0, limit - 1)) | offset_bits;
      end
      request.priv  = random_range(0, 2);
      request.store = 1'b0;
      ls_pool[port].push_back(request);
    end
  endfunction

  // Key under the settled state, or zero for a lookup that needs no walk
  function automatic page_key_t settled_key(lookup_t request, output bit translated);
    outcome_t outcome;
    outcome    = model.settled(request);
    translated = outcome.translated;
    return outcome.key;
  endfunction

  task automatic lookup(int port, lookup_t request, output lookup_record record);
    longint answered_before;
    while (ls_busy[port] || ls_queue[port].size() > 0 || ls_inflight[port].size() > 0)
      wait_edges(1);
    answered_before = ls_done[port];
    ls_queue[port].push_back(request);
    while (ls_done[port] == answered_before && !(core_reset_low))
      wait_edges(1);
    record = ls_last[port];
  endtask

  function automatic mnt_record post_maintenance(bit [2:0] op, bit [127:0] data);
    mnt_record record;
    record      = new();
    record.op   = op;
    record.src  = random32() % 2;
    record.data = data;
    mnt_queue.push_back(record);
    return record;
  endfunction

  task automatic wait_maintenance(mnt_record record);
    while (record.acked < 0 && !record.aborted)
      wait_edges(1);
  endtask

  task automatic maintenance(bit [2:0] op, bit [127:0] data, output mnt_record record);
    record = post_maintenance(op, data);
    wait_maintenance(record);
  endtask

  function automatic int bump(event_kind_t kind, page_key_t key, bit [7:0] lpid);
    model_event_t change;
    change          = blank_event();
    change.kind     = kind;
    change.start    = edge_count + 1;
    change.deadline = -1;
    change.key      = key;
    change.lpid     = lpid;
    return model.add(change);
  endfunction

  // Operations that change the page table first, as software does
  function automatic mnt_record post_tlbie_va(page_key_t key, bit change_page);
    mnt_record record;
    record = post_maintenance(OP_TLBIE_VA, {52'(random64()), key});
    if (change_page)
      record.events.push_back(bump(EVENT_GEN_PAGE, key, key[75:68]));
    return record;
  endfunction

  function automatic mnt_record post_tlbie_lpid(bit [7:0] lpid, bit change_pages);
    mnt_record record;
    bit [127:0] data;
    data       = random128();
    data[7:0]  = lpid;
    record = post_maintenance(OP_TLBIE_LPID, data);
    if (change_pages)
      record.events.push_back(bump(EVENT_GEN_LPID, '0, lpid));
    return record;
  endfunction

  function automatic mnt_record post_tlbia(bit change_pages);
    mnt_record record;
    record = post_maintenance(OP_TLBIA, random128());
    if (change_pages)
      record.events.push_back(bump(EVENT_GEN_ALL, '0, 8'd0));
    return record;
  endfunction

  // The ERAT is emptied by a tlbie_va of a partition that is never used
  task automatic flush_erat();
    mnt_record record;
    record = post_tlbie_va({8'hFE, 2'd0, 66'(random64())}, 1'b0);
    wait_maintenance(record);
  endtask

  task automatic program_slb();
    mnt_record record;
    foreach (planned[slot])
      if (planned[slot])
        record = post_maintenance(OP_SLBMTE, slbmte_data(slot, plan[slot]));
    wait_maintenance(record);
  endtask

  function automatic axi_record post_axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                               int address_delay, int data_delay);
    axi_record record;
    record               = new();
    record.write         = 1'b1;
    record.address       = address;
    record.data          = data;
    record.strobe        = strobe;
    record.address_delay = address_delay;
    record.data_delay    = data_delay;
    axi_writes.push_back(record);
    return record;
  endfunction

  function automatic axi_record post_axi_read(bit [11:0] address);
    axi_record record;
    record         = new();
    record.address = address;
    axi_reads.push_back(record);
    return record;
  endfunction

  task automatic wait_axi(axi_record record);
    while (record.done < 0)
      wait_edges(1);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_record record;
    record = post_axi_write(address, data, strobe, 0, 0);
    wait_axi(record);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    axi_record record;
    record = post_axi_read(address);
    wait_axi(record);
    data = record.read_data;
  endtask

  // Configuration write that has settled when the task returns
  task automatic set_config(bit [7:0] lpid, bit [1:0] enable);
    axi_write(REG_LPID, {24'd0, lpid});
    axi_write(REG_ENABLE, {30'd0, enable});
    wait_edges(CONFIG_SETTLE + 2);
  endtask

  task automatic wait_idle();
    longint start;
    start = edge_count;
    while (ls_busy[0] || ls_busy[1] || ls_queue[0].size() > 0 || ls_queue[1].size() > 0 ||
           ls_inflight[0].size() > 0 || ls_inflight[1].size() > 0 || mnt_current != null ||
           mnt_queue.size() > 0 || mnt_outstanding.size() > 0 || axi_write_current != null ||
           axi_read_current != null || axi_writes.size() > 0 || axi_reads.size() > 0 ||
           model.pending.size() > 0)
      wait_edges(1);
  endtask

  task automatic traffic(bit on, int rate = 1000);
    ls_random[0] = on;
    ls_random[1] = on;
    ls_rate[0]   = rate;
    ls_rate[1]   = rate;
  endtask

  // Non-faulting page of a planned segment whose key falls in one bank, or in one set
  function automatic bit find_page(int slot, int start, int bank, int set, bit [1:0] priv, bit [7:0] lpid,
                                   output lookup_t request, output int index);
    page_key_t key;
    pte_t      pte;
    bit [65:0] vpn;
    for (index = start; index < start + 200000; index++) begin
      request = make_lookup(page_ea(plan[slot], index), priv, 1'b0);
      vpn     = page_number(virtual_address(plan[slot], request.ea), plan[slot].psize);
      key     = {lpid, plan[slot].psize, vpn};
      if ((bank < 0 || key_bank(key) == bank) && (set < 0 || key_set(key) == set)) begin
        pte = page_table(key, model.generation(key, 0));
        if (!pte.fault && pte.prot[3])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic page_key_t key_of(int slot, lookup_t request, bit [7:0] lpid);
    return {lpid, plan[slot].psize, page_number(virtual_address(plan[slot], request.ea), plan[slot].psize)};
  endfunction

  // Page of a 256 MB segment of 4 KB pages in a chosen bank and set. EA[21:12]
  // is VPN[9:0], so it is solved from the hash instead of searched for.
  function automatic bit page_in_set(int slot, int bank, int set, int start, bit [7:0] lpid,
                                     output lookup_t request, output int index);
    bit [65:0] vpn;
    page_key_t key;
    pte_t      pte;
    for (index = start; index < 64; index++) begin
      request           = make_lookup(page_ea(plan[slot], index << 10), 2'd0, 1'b0);
      vpn               = page_number(virtual_address(plan[slot], request.ea), plan[slot].psize);
      request.ea[21:12] = page_hash(vpn) ^ {8'(set), 2'(bank)};
      key               = key_of(slot, request, lpid);
      pte               = page_table(key, model.generation(key, 0));
      if (key_bank(key) == bank && key_set(key) == set && !pte.fault && pte.prot[3])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Directed lookup whose walk count is predicted from the array contents
  bit check_walk_timing;
  int late_walks;

  task automatic exact_lookup(int port, lookup_t request, page_key_t key, string label, output lookup_record record);
    int   way;
    bit   hit;
    pte_t pte;
    way = array.probe(key);
    hit = way >= 0;
    lookup(port, request, record);
    if (check_walk_timing && !hit && record.walks == 1) begin
      if (last_walk[port].issued != record.accepted + 8) begin
        if (late_walks == 0)
          fail($sformatf("%s: walk taken at %0d, expected E8 = %0d", label, last_walk[port].issued, record.accepted + 8));
        late_walks++;
      end
      if (record.answered != last_walk[port].delivered + 3)
        fail($sformatf("%s: answered at %0d, expected three edges after the walk response at %0d", label,
                       record.answered, last_walk[port].delivered));
    end
    if (hit && record.walks != 0)
      fail($sformatf("%s: key %019h held in bank %0d set %0d way %0d, but the lookup walked",
                     label, key, key_bank(key), key_set(key), way));
    if (!hit && record.walks != 1)
      fail($sformatf("%s: key %019h not held in bank %0d set %0d, but the lookup made %0d walks",
                     label, key, key_bank(key), key_set(key), record.walks));
    if (!hit) begin
      pte = model.walker_pte(key);
      if (!pte.fault && !(record.fault && record.code == CODE_PARITY))
        void'(array.install(key));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: latency
  // ------------------------------------------------------------------

  task automatic test_latency();
    int           worst_hit;
    int           worst_bank [4];
    int           count_bank [4];
    int           slots [4];
    int           index [4];
    int           round;
    int           bank;
    int           port;
    lookup_t      request;
    lookup_record record;
    page_key_t    key;

    slots = '{0, 1, 2, 6};
    index = '{0, 0, 0, 0};
    worst_hit = 0;
    foreach (worst_bank[b]) begin
      worst_bank[b] = 0;
      count_bank[b] = 0;
    end
    walk_latency_min  = 2;
    walk_latency_max  = 2;
    check_walk_timing = 1'b1;
    program_slb();
    wait_edges(10);

    // Each bank reached from every page size
    port  = 0;
    round = 0;
    while (round < 24) begin
      for (int segment = 0; segment < 4; segment++) begin
        bank = round % 4;
        if (!find_page(slots[segment], index[segment], bank, -1, 2'd0, 8'd0, request, index[segment]))
          fail("no page found for the latency run");
        index[segment]++;
        key = key_of(slots[segment], request, 8'd0);
        request.ea = request.ea | (random64() & ((64'd1 << page_shift(plan[slots[segment]].psize)) - 1));
        exact_lookup(port, request, key, "latency first touch", record);
        flush_erat();
        exact_lookup(port, request, key, "latency array hit", record);
        if (record.latency() != ARRAY_LATENCY)
          fail($sformatf("bank %0d array hit took %0d cycles, expected %0d", bank, record.latency(), ARRAY_LATENCY));
        if (record.latency() > worst_bank[bank])
          worst_bank[bank] = record.latency();
        count_bank[bank]++;
        exact_lookup(port, request, key, "latency ERAT hit", record);
        if (record.latency() != HIT_LATENCY)
          fail($sformatf("ERAT hit took %0d cycles, expected %0d", record.latency(), HIT_LATENCY));
        if (record.latency() > worst_hit)
          worst_hit = record.latency();
        port = 1 - port;
      end
      round++;
    end

    // Answers decided at E1 come back as fast as hits
    lookup(0, make_lookup(unmapped_ea(3), 2'd1, 1'b0), record);
    if (record.latency() != HIT_LATENCY)
      fail($sformatf("segment fault took %0d cycles", record.latency()));
    lookup(1, make_lookup(page_ea(plan[0], 5), 2'd3, 1'b0), record);
    if (record.latency() != HIT_LATENCY)
      fail($sformatf("privilege fault took %0d cycles", record.latency()));
    set_config(8'd0, 2'b10);
    lookup(0, make_lookup(64'h0123_4567_89AB_CDEF, 2'd2, 1'b1), record);
    if (record.latency() != HIT_LATENCY)
      fail($sformatf("real-mode lookup took %0d cycles", record.latency()));
    set_config(8'd0, 2'b11);

    if (late_walks > 0)
      $display("%0d walks taken later than E8", late_walks);
    $display("FIGURE erat_hit_latency %0d", worst_hit);
    for (int b = 0; b < 4; b++) begin
      $display("FIGURE bank%0d_miss_latency %0d", b, worst_bank[b]);
      if (count_bank[b] == 0)
        fail($sformatf("bank %0d never measured", b));
      if (worst_bank[b] > MISS_BOUND)
        fail($sformatf("bank %0d latency %0d above the bound %0d", b, worst_bank[b], MISS_BOUND));
    end
    if (worst_hit > HIT_LATENCY)
      fail($sformatf("ERAT hit latency %0d above the bound %0d", worst_hit, HIT_LATENCY));
  endtask

  // ------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------

  task automatic random_config_change();
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_delay;
    int        data_delay;
    if (chance(500)) begin
      address = REG_LPID;
      data    = random_range(0, 2);
    end
    else begin
      address = REG_ENABLE;
      if (chance(850))
        data = 32'd3;
      else if (chance(700))
        data = 32'd1;
      else
        data = 32'd2;
    end
    strobe = 4'hF;
    if (!chance(900))
      strobe = random32();
    address_delay = random_range(0, 3);
    data_delay    = random_range(0, 3);
    void'(post_axi_write(address, data, strobe, address_delay, data_delay));
  endtask

  task automatic random_maintenance();
    int        slot;
    lookup_t   request;
    bit        translated;
    page_key_t key;
    segment_t  segment;
    mnt_record  record;
    int         choice;
    bit [63:0]  ea;
    bit [127:0] data;
    bit [7:0]   lpid;
    bit         change;
    bit [2:0]   op;

    choice = random_range(0, 99);
    slot   = random_range(0, 6);
    if (choice < 30) begin
      segment       = plan[slot];
      segment.vsid  = segment.vsid ^ 50'(random_range(0, 3) << 20);
      segment.valid = !chance(100);
      record = post_maintenance(OP_SLBMTE, slbmte_data(slot, segment));
    end
    else if (choice < 40) begin
      ea         = page_ea(plan[slot], random_range(0, 15));
      ea         = ea | 64'(random32());
      data       = random128();
      data[63:0] = ea;
      record     = post_maintenance(OP_SLBIE, data);
    end
    else if (choice < 43) begin
      record = post_maintenance(OP_SLBIA, random128());
      record = post_maintenance(OP_SLBMTE, slbmte_data(0, plan[0]));
    end
    else if (choice < 75) begin
      request = ls_pool[0][random_range(0, ls_pool[0].size() - 1)];
      key     = settled_key(request, translated);
      if (!translated)
        key = {model.lpid, 2'd0, 66'(random64())};
      record = post_tlbie_va(key, chance(700));
    end
    else if (choice < 85) begin
      lpid = model.lpid;
      if (!chance(800))
        lpid = random_range(0, 3);
      change = chance(700);
      record = post_tlbie_lpid(lpid, change);
    end
    else if (choice < 90)
      record = post_tlbia(chance(700));
    else begin
      op     = random_range(6, 7);
      record = post_maintenance(op, random128());
    end
  endtask

  task automatic reprogram_if_empty();
    bit any;
    any = 1'b0;
    foreach (model.slb[slot])
      if (model.slb[slot].valid)
        any = 1'b1;
    if (!any && mnt_queue.size() == 0)
      foreach (planned[slot])
        if (planned[slot])
          void'(post_maintenance(OP_SLBMTE, slbmte_data(slot, plan[slot])));
  endtask

  task automatic test_workload();
    lookup_record record;
    lookup_t      keys [$];
    longint       accepted_before;
    longint       window;
    int           rate;
    int           index;

    program_slb();

    // Twelve pages, two privileges each, all within the smallest ERAT
    index = 0;
    while (keys.size() < 12) begin
      lookup_t request;
      if (!find_page(keys.size() % 3 == 2 ? 1 : 0, index, -1, -1, 2'd0, 8'd0, request, index))
        fail("no resident page found");
      index++;
      keys.push_back(make_lookup(request.ea, 2'd0, 1'b0));
      keys.push_back(make_lookup(request.ea, 2'd1, 1'b0));
      keys.push_back(make_lookup(request.ea + 64'h40, 2'd0, 1'b0));
    end
    while (keys.size() > ERAT_MIN_ENTRIES - 4)
      void'(keys.pop_back());
    foreach (keys[k])
      lookup(k % 2, keys[k], record);
    for (int port = 0; port < 2; port++) begin
      ls_pool[port] = keys;
    end
    ls_store_rate    = 0;
    ls_bad_priv_rate = 0;

    // ERAT-resident phase
    traffic(1'b1, 1000);
    wait_edges(50);
    accepted_before = ls_accepts[0] + ls_accepts[1];
    window          = 4000;
    wait_edges(int'(window));
    rate = int'((ls_accepts[0] + ls_accepts[1] - accepted_before) * 1000 / window);
    traffic(1'b0);
    wait_idle();
    $display("FIGURE lookups_per_kcycle %0d", rate);
    if (rate < THROUGHPUT_BOUND)
      fail($sformatf("%0d lookups per 1,000 cycles, below %0d", rate, THROUGHPUT_BOUND));

    // Mixed phase with misses, walks and maintenance
    fill_pool(0, 160);
    fill_pool(1, 160);
    ls_store_rate        = 300;
    ls_bad_priv_rate     = 10;
    walk_latency_min     = 4;
    walk_latency_max     = 40;
    walk_reorder         = 1'b1;
    walk_ready_rate      = 900;
    traffic(1'b1, 800);
    for (int step = 0; step < 300; step++) begin
      wait_edges(100);
      if (chance(500) && mnt_queue.size() == 0)
        random_maintenance();
      if (chance(60) && axi_writes.size() == 0)
        random_config_change();
      reprogram_if_empty();
    end
    traffic(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Test: maintenance
  // ------------------------------------------------------------------

  task automatic expect_latency(string label, lookup_record record, bit hit);
    if (hit && record.latency() != HIT_LATENCY)
      fail($sformatf("%s: latency %0d, expected an ERAT hit", label, record.latency()));
    if (!hit && record.latency() <= HIT_LATENCY && !record.fault)
      fail($sformatf("%s: latency %0d, expected an ERAT miss", label, record.latency()));
  endtask

  // Which ERAT entries each operation removes
  task automatic maintenance_erat_scope();
    lookup_t      first;
    lookup_t      second;
    lookup_record record;
    mnt_record    operation;
    segment_t     segment;
    int           index;
    bit           translated;

    index = 0;
    void'(find_page(0, index, -1, -1, 2'd0, 8'd0, first, index));
    index = 0;
    void'(find_page(1, index, -1, -1, 2'd0, 8'd0, second, index));

    // slbmte flushes the whole ERAT and rewrites only its own slot
    lookup(0, first, record);
    lookup(0, second, record);
    lookup(1, first, record);
    expect_latency("slot 0 page filled", record, 1'b1);
    segment      = plan[1];
    segment.vsid = segment.vsid ^ 50'h40_0000;
    maintenance(OP_SLBMTE, slbmte_data(1, segment), operation);
    wait_edges(MNT_GAP);
    lookup(0, first, record);
    expect_latency("slbmte of slot 1, slot 0 page", record, 1'b0);
    lookup(1, second, record);
    expect_latency("slbmte of slot 1, slot 1 page", record, 1'b0);
    lookup(1, first, record);
    expect_latency("slot 0 page filled again", record, 1'b1);
    maintenance(OP_SLBMTE, slbmte_data(1, plan[1]), operation);
    wait_edges(MNT_GAP);
    lookup(1, first, record);
    expect_latency("slbmte of slot 1 again, slot 0 page", record, 1'b0);

    // slbie removes only the slots of its segment
    lookup(0, second, record);
    maintenance(OP_SLBIE, {random64(), first.ea}, operation);
    wait_edges(MNT_GAP);
    lookup(0, second, record);
    expect_latency("slbie of slot 0, slot 1 page", record, 1'b1);
    lookup(1, first, record);
    maintenance(OP_SLBMTE, slbmte_data(0, plan[0]), operation);
    wait_edges(MNT_GAP);

    // Reserved operations remove nothing
    lookup(0, first, record);
    lookup(1, second, record);
    for (int op = 6; op < 8; op++) begin
      maintenance(3'(op), random128(), operation);
      wait_edges(MNT_GAP);
      lookup(op % 2, first, record);
      expect_latency($sformatf("reserved op %0d", op), record, 1'b1);
      lookup(op % 2, second, record);
      expect_latency($sformatf("reserved op %0d", op), record, 1'b1);
    end

    // tlbie_va, tlbie_lpid and configuration writes empty the ERAT
    for (int kind = 0; kind < 3; kind++) begin
      lookup(0, first, record);
      expect_latency("refill before a flush", record, 1'b1);
      case (kind)
        0: operation = post_tlbie_va({8'hFE, 2'd0, 66'(random64())}, 1'b0);
        1: operation = post_tlbie_lpid(8'hFE, 1'b0);
        default: operation = null;
      endcase
      if (operation != null)
        wait_maintenance(operation);
      else
        set_config(8'd0, 2'b11);
      wait_edges(MNT_GAP);
      lookup(1, first, record);
      expect_latency($sformatf("flush kind %0d", kind), record, 1'b0);
    end
  endtask

  task automatic test_maintenance();
    mnt_record    record;
    lookup_record result;
    lookup_t      request;
    lookup_t      filler [2][$];
    lookup_t      samples_a [$];
    lookup_t      samples_b [$];
    page_key_t    key;
    bit           translated;
    int           sweep;
    int           sweeps;

    program_slb();
    maintenance_erat_scope();
    fill_pool(0, 96);
    fill_pool(1, 96);
    ls_store_rate    = 250;
    ls_bad_priv_rate = 5;
    walk_latency_min = 3;
    walk_latency_max = 30;
    walk_reorder     = 1'b1;
    traffic(1'b1, 600);
    wait_edges(300);

    // Each operation under traffic
    for (int round = 0; round < 3; round++)
      for (int op = 0; op < 8; op++) begin
        case (op)
          OP_SLBMTE: begin
            segment_t segment;
            segment      = plan[round];
            segment.vsid = segment.vsid ^ 50'h100_0000;
            record = post_maintenance(OP_SLBMTE, slbmte_data(round, segment));
            wait_maintenance(record);
            wait_edges(random_range(20, 80));
            record = post_maintenance(OP_SLBMTE, slbmte_data(round, plan[round]));
          end
          OP_SLBIE: begin
            record = post_maintenance(OP_SLBIE, {random64(), page_ea(plan[round + 4], 7)});
            wait_maintenance(record);
            wait_edges(random_range(20, 80));
            record = post_maintenance(OP_SLBMTE, slbmte_data(round + 4, plan[round + 4]));
          end
          OP_SLBIA: begin
            record = post_maintenance(OP_SLBIA, random128());
            wait_maintenance(record);
            wait_edges(random_range(20, 80));
            program_slb();
          end
          OP_TLBIE_VA: begin
            for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
              request = ls_pool[0][random_range(0, ls_pool[0].size() - 1)];
              key     = settled_key(request, translated);
              if (translated) begin
                record = post_tlbie_va(key, 1'b1);
                wait_maintenance(record);
              end
            end
          end
          OP_TLBIE_LPID: record = post_tlbie_lpid(8'd0, 1'b1);
          OP_TLBIA: begin
            record = post_tlbia(1'b1);
            wait_maintenance(record);
            wait_edges(random_range(20, 80));
            program_slb();
          end
          default: record = post_maintenance(3'(op), random128());
        endcase
        wait_maintenance(record);
        wait_edges(random_range(30, 120));
      end
    traffic(1'b0);
    wait_idle();

    // Fill three ways of every set for partition 1 and one for partition 2
    record = post_tlbia(1'b0);
    wait_maintenance(record);
    program_slb();
    set_config(8'd1, 2'b11);
    walk_latency_min = 2;
    walk_latency_max = 4;
    walk_reorder     = 1'b0;
    walk_ready_rate  = 1000;
    for (int index = 0; index < 3072; index++)
      ls_queue[index % 2].push_back(make_lookup(page_ea(plan[0], index), 2'd0, 1'b0));
    wait_idle();
    set_config(8'd2, 2'b11);
    for (int index = 0; index < 1024; index++)
      ls_queue[index % 2].push_back(make_lookup(page_ea(plan[0], index), 2'd1, 1'b0));
    wait_idle();
    set_config(8'd1, 2'b11);

    // Sweep of partition 1 under traffic on its first 256 pages
    for (int port = 0; port < 2; port++) begin
      ls_pool[port].delete();
      for (int index = 0; index < 256; index++)
        ls_pool[port].push_back(make_lookup(page_ea(plan[0], index), 2'(random_range(0, 1)), 1'b0));
    end
    ls_store_rate    = 200;
    ls_bad_priv_rate = 0;
    walk_latency_min = 4;
    walk_latency_max = 20;
    traffic(1'b1, 900);
    wait_edges(200);
    record = post_tlbie_lpid(8'd1, 1'b1);
    wait_maintenance(record);
    sweep = int'(record.acked - record.accepted);
    wait_edges(100);
    traffic(1'b0);
    wait_idle();
    $display("FIGURE lpid_sweep_cycles %0d", sweep);
    if (sweep > SWEEP_BOUND)
      fail($sformatf("partition sweep took %0d cycles, bound %0d", sweep, SWEEP_BOUND));

    // Partition 1 pages outside the traffic must walk, partition 2 pages must not
    array.clear();
    walk_latency_min = 2;
    walk_latency_max = 2;
    for (int sample = 0; sample < 48; sample++) begin
      int index;
      index = 1024 + sample * 41;
      request = make_lookup(page_ea(plan[0], index), 2'd0, 1'b0);
      lookup(sample % 2, request, result);
      if (result.walks != 1)
        fail($sformatf("partition 1 page %0d survived the sweep (%0d walks)", index, result.walks));
    end
    set_config(8'd2, 2'b11);
    for (int sample = 0; sample < 48; sample++) begin
      int index;
      index   = 300 + sample * 15;
      request = make_lookup(page_ea(plan[0], index), 2'd1, 1'b0);
      key     = settled_key(request, translated);
      if (!model.walker_pte(key).fault) begin
        lookup(sample % 2, request, result);
        if (result.walks != 0)
          fail($sformatf("partition 2 page %0d lost in the sweep of partition 1", index));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Test: resets
  // ------------------------------------------------------------------

  task automatic test_resets();
    mnt_record    record;
    lookup_record result;
    axi_record    write;
    axi_record    read;
    bit [31:0]    value;
    int           pending_walks;
    int           first_new;

    program_slb();
    fill_pool(0, 64);
    fill_pool(1, 64);
    ls_store_rate    = 200;
    walk_latency_min = 30;
    walk_latency_max = 60;
    walk_reorder     = 1'b1;

    // Core reset with walks outstanding and a sweep pending
    walk_hold_before_reset = 1'b1;
    walk_latency_min       = 80;
    walk_latency_max       = 120;
    traffic(1'b1, 700);
    wait_edges(200);
    while (!(walk_port_outstanding(0) && walk_port_outstanding(1)))
      wait_edges(1);
    foreach (walks[index])
      walks[index].held = 1'b1;
    record = post_tlbie_lpid(8'd0, 1'b1);
    while (record.accepted < 0)
      wait_edges(1);
    wait_edges(20);
    pending_walks = walks.size();
    if (!(walk_port_outstanding(0) && walk_port_outstanding(1)))
      fail("walks of both ports not outstanding at the core reset");
    core_reset_request = 12;
    wait_edges(2);
    traffic(1'b0);
    ls_queue[0].push_back(make_lookup(page_ea(plan[0], 3), 2'd0, 1'b0));
    ls_queue[1].push_back(make_lookup(page_ea(plan[1], 3), 2'd1, 1'b0));
    void'(post_maintenance(OP_SLBMTE, slbmte_data(0, plan[0])));

    // Port 0's old walks are offered from inside the reset, port 1's after its first new walk
    wait_edges(4);
    foreach (walks[index])
      if (walks[index].id[0] == 1'b0) begin
        walks[index].held = 1'b0;
        walks[index].due  = edge_count;
      end
    first_new = port_walks[1];
    while (core_reset_low)
      wait_edges(1);
    wait_maintenance(record);
    if (record.acked < 0)
      fail("sweep pending at the core reset never acknowledged");
    program_slb();
    walk_latency_min = 3;
    walk_latency_max = 10;
    traffic(1'b1, 700);
    for (int wait_count = 0; wait_count < 2000; wait_count++) begin
      if (port_walks[1] > first_new && last_walk[1] != null)
        if (!last_walk[1].before_reset && last_walk[1].delivered > 0)
          break;
      wait_edges(1);
    end
    if (port_walks[1] == first_new)
      fail("port 1 made no walk after the core reset while its old walks were held");
    foreach (walks[index])
      walks[index].held = 1'b0;
    walk_hold_before_reset = 1'b0;
    wait_edges(600);

    // Core reset at the edge that accepts an operation, and up to four edges later
    for (int op = 0; op < 8; op++)
      for (int offset = 0; offset < 5; offset++) begin
        traffic(1'b1, 600);
        wait_edges(random_range(40, 120));
        mnt_reset_offset    = offset;
        mnt_reset_cycles    = random_range(3, 8);
        mnt_reset_with_next = 1'b1;
        case (op)
          OP_SLBMTE:     record = post_maintenance(OP_SLBMTE, slbmte_data(1, plan[1]));
          OP_SLBIE:      record = post_maintenance(OP_SLBIE, {random64(), page_ea(plan[0], 1)});
          OP_TLBIE_VA:   record = post_tlbie_va({8'd0, 2'd0, 66'(random64())}, 1'b0);
          OP_TLBIE_LPID: record = post_tlbie_lpid(8'd0, 1'b1);
          OP_TLBIA:      record = post_tlbia(1'b1);
          default:       record = post_maintenance(3'(op), random128());
        endcase
        while (!core_reset_low)
          wait_edges(1);
        while (core_reset_low)
          wait_edges(1);
        wait_maintenance(record);
        wait_edges(random_range(0, 30));
        program_slb();
      end

    // AXI reset with a partition and enables set and a write in flight
    traffic(1'b0);
    wait_idle();
    set_config(8'd2, 2'b01);
    traffic(1'b1, 700);
    wait_edges(200);
    write = post_axi_write(REG_INJECT, 32'h0000_0007, 4'hF, 6, 9);
    wait_edges(4);
    axi_reset_request = 5;
    wait_edges(2);
    read  = post_axi_read(REG_LPID);
    write = post_axi_write(REG_INJECT, 32'h0000_0004, 4'h1, 0, 0);
    while (axi_reset_low)
      wait_edges(1);
    wait_axi(read);
    if (read.read_data !== 32'd0)
      fail($sformatf("LPID reads %08h in the first access after the AXI reset", read.read_data));
    wait_axi(write);
    axi_read(REG_ENABLE, value);
    if (value !== 32'd3)
      fail($sformatf("ENABLE reads %08h after the AXI reset", value));
    axi_read(REG_INJECT, value);
    if (value !== 32'd4)
      fail($sformatf("INJECT reads %08h after the first write past the AXI reset", value));
    axi_read(REG_PERR_LOG, value);
    wait_edges(400);
    traffic(1'b0);
    wait_idle();

    // Power-on reset in mid-traffic, then every port in the first cycle
    traffic(1'b1, 700);
    wait_edges(300);
    core_reset_request = 10;
    axi_reset_request  = 5;
    wait_edges(2);
    traffic(1'b0);
    ls_queue[0].push_back(make_lookup(page_ea(plan[0], 9), 2'd0, 1'b0));
    ls_queue[1].push_back(make_lookup(64'h0, 2'd3, 1'b0));
    void'(post_maintenance(OP_SLBMTE, slbmte_data(0, plan[0])));
    while (core_reset_low || axi_reset_low)
      wait_edges(1);
    read = post_axi_read(REG_ENABLE);
    write = post_axi_write(REG_LPID, 32'h0000_0000, 4'hF, 0, 0);
    wait_axi(read);
    program_slb();
    traffic(1'b1, 700);
    wait_edges(600);
    traffic(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Test: parity
  // ------------------------------------------------------------------

  task automatic expect_log(string label, bit [31:0] expected);
    bit [31:0] value;
    axi_read(REG_PERR_LOG, value);
    if (value !== expected)
      fail($sformatf("%s: PERR_LOG reads %08h, expected %08h", label, value, expected));
  endtask

  task automatic test_parity();
    lookup_t      request;
    lookup_record record;
    page_key_t    key;
    int           index;
    int           way;
    bit [31:0]    value;

    program_slb();
    walk_latency_min = 3;
    walk_latency_max = 3;
    array.clear();
    index = 0;

    // Walker entry with bad parity
    void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
    key = key_of(0, request, 8'd0);
    walk_bad_parity_next = 1;
    lookup(0, request, record);
    if (!(record.fault && record.code == CODE_PARITY))
      fail($sformatf("walker entry with bad parity answered fault %0d code %0d", record.fault, record.code));
    expect_log("walker parity", 32'h0000_0001);
    lookup(0, request, record);
    if (record.walks != 1 || record.fault)
      fail("entry with bad parity was installed");
    void'(array.install(key));

    // Second error sets the overflow bit, then the log clears
    index++;
    void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
    walk_bad_parity_next = 1;
    lookup(1, request, record);
    if (!(record.fault && record.code == CODE_PARITY))
      fail("second walker parity error not answered with fault 5");
    expect_log("overflow", 32'h0000_0003);
    axi_write(REG_PERR_LOG, 32'h0000_0001);
    expect_log("cleared", 32'h0000_0000);

    // Injected error found by the array probe
    for (int group = 0; group < 8; group++) begin
      index++;
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
      key = key_of(0, request, 8'd0);
      axi_write(REG_INJECT, {28'd0, 3'(group), 1'b1});
      axi_read(REG_INJECT, value);
      exact_lookup(group % 2, request, key, "injected install", record);
      if (record.fault)
        fail("lookup that installed the injected entry faulted");
      wait_edges(6);
      axi_read(REG_INJECT, value);
      if (value[0] !== 1'b0 || value[3:1] !== 3'(group))
        fail($sformatf("INJECT reads %08h after the refill", value));
      reg_arm = 1'b0;
      way = array.find(key);
      flush_erat();
      array.invalidate_key(key);
      exact_lookup(group % 2, request, key, "injected probe", record);
      if (record.fault)
        fail("lookup of the corrupted entry faulted instead of walking again");
      expect_log($sformatf("array parity group %0d", group),
                 {17'd0, 8'(key_set(key)), 2'(way), 2'(key_bank(key)), 1'b1, 1'b0, 1'b1});
      axi_write(REG_PERR_LOG, 32'h0000_0001);
      flush_erat();
      exact_lookup(group % 2, request, key, "rewalked entry", record);
    end

    // Checks off: the bad entry is used, then found once checks return
    set_config(8'd0, 2'b01);
    index++;
    void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
    key = key_of(0, request, 8'd0);
    walk_bad_parity_next = 1;
    exact_lookup(0, request, key, "parity checks off", record);
    if (record.fault)
      fail("walker parity error faulted with checks off");
    expect_log("checks off", 32'h0000_0000);
    way = array.find(key);
    set_config(8'd0, 2'b11);
    array.invalidate_key(key);
    exact_lookup(1, request, key, "checks on again", record);
    expect_log("checks on again", {17'd0, 8'(key_set(key)), 2'(way), 2'(key_bank(key)), 1'b1, 1'b0, 1'b1});
    axi_write(REG_PERR_LOG, 32'h0000_0001);

    // Random parity errors under traffic
    fill_pool(0, 64);
    fill_pool(1, 64);
    walk_latency_min     = 3;
    walk_latency_max     = 30;
    walk_bad_parity_rate = 60;
    traffic(1'b1, 600);
    for (int step = 0; step < 40; step++) begin
      wait_edges(100);
      if (chance(300))
        void'(post_axi_write(REG_INJECT, {28'd0, 3'(random_range(0, 7)), 1'b1}, 4'hF, 0, 0));
      if (chance(200))
        void'(post_axi_write(REG_PERR_LOG, 32'h1, 4'hF, 0, 0));
      if (chance(200) && mnt_queue.size() == 0)
        flush_erat();
    end
    traffic(1'b0);
    walk_bad_parity_rate = 0;
  endtask

  // ------------------------------------------------------------------
  // Test: axi
  // ------------------------------------------------------------------

  task automatic test_axi();
    bit [31:0]  value;
    axi_record  records [$];
    bit [11:0]  address;
    bit [31:0]  data;
    bit [3:0]   strobe;
    int         address_delay;
    int         data_delay;

    // Reset values
    foreach (records[index])
      records.delete();
    axi_read(REG_LPID, value);
    if (value !== 32'd0)
      fail($sformatf("LPID resets to %08h", value));
    axi_read(REG_ENABLE, value);
    if (value !== 32'd3)
      fail($sformatf("ENABLE resets to %08h", value));
    axi_read(REG_PERR_LOG, value);
    if (value !== 32'd0)
      fail($sformatf("PERR_LOG resets to %08h", value));
    axi_read(REG_INJECT, value);
    if (value !== 32'd0)
      fail($sformatf("INJECT resets to %08h", value));

    // Strobes, channel order and back-to-back writes
    for (int trial = 0; trial < 60; trial++) begin
      address = 12'(random_range(0, 5) * 4);
      data          = random32();
      strobe        = random32();
      address_delay = random_range(0, 3);
      data_delay    = random_range(0, 3);
      if (chance(500))
        address_delay = 0;
      if (chance(500))
        data_delay = 0;
      records.push_back(post_axi_write(address, data, strobe, address_delay, data_delay));
      if (chance(500))
        records.push_back(post_axi_read(12'(random_range(0, 5) * 4)));
      if (chance(300))
        void'(post_axi_write(REG_PERR_LOG, random32(), 4'hF, 0, 0));
    end
    axi_ready_rate = 600;
    foreach (records[index])
      wait_axi(records[index]);
    axi_ready_rate = 1000;
    axi_read(REG_PERR_LOG, value);
    if (value !== 32'd0)
      fail($sformatf("PERR_LOG reads %08h with no error", value));

    // Unmapped addresses
    for (int trial = 0; trial < 16; trial++) begin
      if (trial < 8)
        address = 12'(16 + trial * 4);
      else
        address = 12'(random_range(4, 1023) * 4);
      axi_write(address, 32'hFFFF_FFFF);
      axi_read(address, value);
      if (value !== 32'd0)
        fail($sformatf("unmapped address %03h reads %08h", address, value));
    end
    axi_write(REG_LPID, 32'h0000_0000);
    axi_write(REG_ENABLE, 32'h0000_0003);
    axi_write(REG_INJECT, 32'h0000_0000);
    for (int reg_index = 0; reg_index < 4; reg_index++) begin
      axi_read(12'(reg_index * 4), value);
      if (value !== register_value(12'(reg_index * 4)) && reg_index != 2)
        fail($sformatf("register %03h reads %08h after the unmapped writes", reg_index * 4, value));
    end

    // Address bits 1 to 0 are ignored
    axi_write(12'h001, 32'h0000_00A5);
    axi_read(12'h002, value);
    if (value !== 32'h0000_00A5)
      fail($sformatf("LPID written at 001 reads %08h at 002", value));
    axi_write(12'h007, 32'h0000_0001, 4'h1);
    axi_read(12'h005, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("ENABLE written at 007 reads %08h at 005", value));
    axi_write(12'h003, 32'h0000_0000);
    axi_write(REG_ENABLE, 32'h0000_0003);

    // Second write offered while the first response is held by bready
    axi_overlap = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      axi_record first;
      axi_record second;
      axi_ready_rate = 0;
      first = post_axi_write(REG_LPID, {24'd0, 8'(random32())}, 4'hF, 0, 0);
      if (trial % 2 == 0)
        second = post_axi_write(REG_LPID, {24'd0, 8'(random32())}, 4'hF, trial == 2 ? 2 : 0, trial == 4 ? 2 : 0);
      else
        second = post_axi_write(REG_ENABLE, {30'd0, 2'(random_range(1, 3))}, 4'hF, trial == 3 ? 2 : 0,
                                trial == 5 ? 2 : 0);
      while (first.accepted < 0 || !axi_b_seen)
        wait_edges(1);
      wait_edges(6 + 2 * trial);
      axi_ready_rate = 1000;
      wait_axi(second);
      if (second.accepted <= first.done)
        fail($sformatf("second write accepted at %0d, before the B handshake of the first at %0d",
                       second.accepted, first.done));
      axi_read(REG_LPID, value);
      axi_read(REG_ENABLE, value);
    end
    axi_overlap = 1'b0;
    axi_write(REG_LPID, 32'h0000_0000);
    axi_write(REG_ENABLE, 32'h0000_0003);

    // Configuration writes against traffic
    program_slb();
    fill_pool(0, 48);
    fill_pool(1, 48);
    ls_store_rate    = 200;
    walk_latency_min = 3;
    walk_latency_max = 25;
    walk_reorder     = 1'b1;
    traffic(1'b1, 800);
    for (int trial = 0; trial < 60; trial++) begin
      wait_edges(random_range(5, 60));
      case (random_range(0, 3))
        0: begin
          data          = random32();
          data[7:0]     = random_range(0, 3);
          strobe        = random32();
          address_delay = random_range(0, 2);
          data_delay    = random_range(0, 2);
          void'(post_axi_write(REG_LPID, data, strobe | 4'h1, address_delay, data_delay));
        end
        1: begin
          data      = random32();
          data[1:0] = 2'b11;
          if (chance(300))
            data[1:0] = 2'b10;
          void'(post_axi_write(REG_ENABLE, data, 4'hF, 0, 0));
        end
        2: void'(post_axi_write(REG_LPID, random32(), 4'hE, 0, 0));
        default: void'(post_axi_read(12'(random_range(0, 3) * 4)));
      endcase
    end
    void'(post_axi_write(REG_ENABLE, 32'h3, 4'hF, 0, 0));

    // Injection consumed by the next refill
    void'(post_axi_write(REG_INJECT, 32'h0000_000B, 4'hF, 0, 0));
    wait_edges(400);
    traffic(1'b0);
    wait_idle();
    axi_read(REG_INJECT, value);
    if (value[0] !== 1'b0)
      fail($sformatf("INJECT still armed after refills: %08h", value));
  endtask

  // ------------------------------------------------------------------
  // Test: races
  // ------------------------------------------------------------------

  // A miss on one page meets an operation that changes its answer, from
  // before the SLB read to after the refill.
  task automatic race_stages();
    lookup_t      request;
    lookup_record record;
    mnt_record    operation;
    axi_record    write;
    page_key_t    key;
    segment_t     segment;
    int           index;
    int           limit;
    bit [7:0]     lpid;

    index = 0;
    lpid  = 8'd0;
    for (int kind = 0; kind < 8; kind++)
      for (int walk_path = 0; walk_path < 2; walk_path++) begin
        limit = walk_path ? 40 : 12;
        walk_latency_min = 20;
        walk_latency_max = 20;
        for (int offset = 0; offset <= limit; offset++) begin
          if (kind == 7) begin
            lpid = 8'd1;
            set_config(lpid, 2'b11);
          end
          void'(find_page(5, index, -1, -1, 2'd0, lpid, request, index));
          index++;
          request.ea[11:0] = 12'(random32());
          key = key_of(5, request, lpid);
          if (walk_path) begin
            operation = post_tlbie_va(key, 1'b0);
            wait_maintenance(operation);
          end
          else begin
            lookup(0, request, record);
            flush_erat();
          end
          wait_edges(MNT_GAP + 2);

          ls_queue[0].push_back(request);
          wait_edges(offset);
          case (kind)
            0: begin
              segment      = plan[5];
              segment.vsid = segment.vsid + 50'h1_0000;
              plan[5]      = segment;
              operation    = post_maintenance(OP_SLBMTE, slbmte_data(5, segment));
            end
            1: operation = post_maintenance(OP_SLBIE, {random64(), request.ea});
            2: operation = post_maintenance(OP_SLBIA, random128());
            3: operation = post_tlbie_va(key, 1'b1);
            4: operation = post_tlbie_lpid(lpid, 1'b1);
            5: operation = post_tlbia(1'b1);
            6: begin
              lpid  = lpid ^ 8'd1;
              write = post_axi_write(REG_LPID, {24'd0, lpid}, 4'h1, 0, 0);
            end
            default: begin
              lpid              = 8'd0;
              axi_reset_request = 2;
            end
          endcase
          if (kind < 6)
            wait_maintenance(operation);
          else if (kind == 6) begin
            wait_axi(write);
            wait_edges(CONFIG_SETTLE + 1);
          end
          else begin
            wait_edges(4);
            while (axi_reset_low)
              wait_edges(1);
            wait_edges(ARESET_SETTLE + 2);
          end
          while (ls_inflight[0].size() > 0 || ls_busy[0])
            wait_edges(1);

          // Later lookups of the page reflect the operation
          ls_queue[0].push_back(request);
          ls_queue[1].push_back(request);
          wait_idle();
          flush_erat();
          lookup(1, request, record);
          if (kind == 1 || kind == 2 || kind == 5)
            program_slb();
        end
      end
    set_config(8'd0, 2'b11);
  endtask

  // A request accepted behind a miss, with and without an invalidation of its page
  task automatic race_behind_miss();
    lookup_t      miss;
    lookup_t      hit_one;
    lookup_t      hit_two;
    lookup_record record;
    mnt_record    operation;
    page_key_t    key;
    bit           translated;
    int           index;
    int           port;

    index            = 100;
    walk_latency_min = 10;
    walk_latency_max = 10;
    for (int trial = 0; trial < 24; trial++) begin
      port = trial % 2;
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, hit_one, index));
      index++;
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, hit_two, index));
      index++;
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, miss, index));
      index++;

      // Half the trials find the missing page in the array, the others walk
      if (trial % 4 >= 2) begin
        lookup(port, miss, record);
        flush_erat();
      end
      lookup(port, hit_one, record);
      lookup(port, hit_two, record);
      wait_edges(MNT_GAP + 2);

      ls_queue[port].push_back(miss);
      ls_queue[port].push_back(hit_one);
      ls_queue[port].push_back(hit_two);
      ls_queue[port].push_back(hit_one);
      if (trial >= 8) begin
        wait_edges((trial - 8) % 8);
        key       = settled_key(hit_one, translated);
        operation = post_tlbie_va(key, 1'b1);
        wait_maintenance(operation);
      end
      wait_idle();
    end
  endtask

  // Both ports miss on one new page in the same cycle
  task automatic race_same_page();
    lookup_t      request;
    lookup_t      others [$];
    lookup_record record;
    mnt_record    operation;
    page_key_t    key;
    page_key_t    other_keys [$];
    int           index;
    int           first;
    int           found;
    walk_record   pair [$];

    index        = 5000;
    walk_reorder = 1'b0;
    for (int trial = 0; trial < 4; trial++) begin
      operation = post_tlbia(1'b0);
      wait_maintenance(operation);
      program_slb();
      array.clear();
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
      index++;
      key = key_of(0, request, 8'd0);

      walk_hold = 1'b1;
      ls_queue[0].push_back(request);
      ls_queue[1].push_back(request);
      for (int wait_count = 0; wait_count < 80 && walks.size() < 2; wait_count++)
        wait_edges(1);
      pair = walks;
      first = trial % 2;
      foreach (pair[position]) begin
        pair[position].held = 1'b0;
        pair[position].due  = edge_count + 2 + (pair[position].id[0] == first ? 0 : (trial >= 2 ? 2 : 1));
      end
      walk_hold = 1'b0;
      wait_idle();
      void'(array.install(key));

      // Three more pages in the same set must all stay
      others.delete();
      other_keys.delete();
      found = index;
      while (others.size() < 3) begin
        lookup_t other;
        void'(find_page(0, found, key_bank(key), key_set(key), 2'd0, 8'd0, other, found));
        found++;
        others.push_back(other);
        other_keys.push_back(key_of(0, other, 8'd0));
      end
      foreach (others[position])
        exact_lookup(position % 2, others[position], other_keys[position], "same page, other ways", record);
      flush_erat();
      exact_lookup(0, request, key, "same page, duplicate check", record);
      foreach (others[position]) begin
        flush_erat();
        exact_lookup(1, others[position], other_keys[position], "same page, duplicate check", record);
      end
    end
  endtask

  // Lookups that wait out an slbie take the segment fault
  task automatic race_slbie_wait();
    lookup_t      request;
    lookup_record record;
    mnt_record    operation;
    int           index;

    index = 9000;
    for (int offset = -4; offset <= 8; offset++)
      for (int resident = 0; resident < 2; resident++) begin
        void'(find_page(5, index, -1, -1, 2'd0, 8'd0, request, index));
        index++;
        lookup(0, request, record);
        if (!resident)
          flush_erat();
        wait_edges(MNT_GAP + 2);
        if (offset < 0) begin
          ls_queue[0].push_back(request);
          ls_queue[1].push_back(request);
          wait_edges(-offset);
          operation = post_maintenance(OP_SLBIE, {random64(), request.ea});
        end
        else begin
          operation = post_maintenance(OP_SLBIE, {random64(), request.ea});
          wait_edges(offset);
          ls_queue[0].push_back(request);
          ls_queue[1].push_back(request);
        end
        wait_maintenance(operation);
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          ls_queue[0].push_back(request);
          ls_queue[1].push_back(request);
        end
        wait_idle();
        program_slb();
      end
  endtask

  // A steady stream of tlbie_va for unrelated pages must not stop lookups
  task automatic race_tlbie_stream();
    longint    done_before [2];
    int        worst;
    bit [1:0]  psize;
    bit [65:0] vpn;

    fill_pool(0, 64);
    fill_pool(1, 64);
    ls_store_rate    = 200;
    ls_bad_priv_rate = 0;
    walk_latency_min = 120;
    walk_latency_max = 120;
    walk_long_rate   = 0;
    ls_worst         = '{0, 0};
    done_before      = ls_done;
    traffic(1'b1, 500);
    for (int step = 0; step < 3000; step++) begin
      if (mnt_queue.size() == 0) begin
        psize = random_range(0, 2);
        vpn   = random64();
        void'(post_tlbie_va({8'hFD, psize, vpn}, 1'b0));
      end
      wait_edges(1);
    end
    traffic(1'b0);
    wait_idle();
    worst = ls_worst[0] > ls_worst[1] ? ls_worst[0] : ls_worst[1];
    $display("tlbie stream: %0d and %0d lookups answered, worst latency %0d cycles",
             ls_done[0] - done_before[0], ls_done[1] - done_before[1], worst);
    if (worst > LIVELOCK_BOUND)
      fail($sformatf("lookup took %0d cycles under a tlbie stream, bound %0d", worst, LIVELOCK_BOUND));
    if (ls_done[0] - done_before[0] < 30 || ls_done[1] - done_before[1] < 30)
      fail("lookups starved under a tlbie stream");
  endtask

  // Partition sweep with every bank in use and misses competing
  task automatic race_sweep();
    mnt_record record;
    int        sweep;
    walk_latency_min = 2;
    walk_latency_max = 6;
    for (int index = 0; index < 512; index++)
      ls_queue[index % 2].push_back(make_lookup(page_ea(plan[0], 20000 + index), 2'(index % 2), 1'b0));
    wait_idle();
    for (int port = 0; port < 2; port++) begin
      ls_pool[port].delete();
      for (int index = 0; index < 512; index++)
        ls_pool[port].push_back(make_lookup(page_ea(plan[0], 20000 + index), 2'(index % 2), 1'b0));
    end
    traffic(1'b1, 1000);
    wait_edges(100);
    record = post_tlbie_lpid(8'd0, 1'b1);
    wait_maintenance(record);
    sweep = int'(record.acked - record.accepted);
    traffic(1'b0);
    wait_idle();
    $display("sweep under full miss traffic: %0d cycles", sweep);
    if (sweep > SWEEP_BOUND)
      fail($sformatf("partition sweep took %0d cycles, bound %0d", sweep, SWEEP_BOUND));
  endtask

  // A second slot for a segment already mapped takes over, as the lower slot
  task automatic race_duplicate_segment();
    lookup_t      request;
    lookup_record record;
    mnt_record    operation;
    segment_t     upper;
    segment_t     lower;
    int           index;

    index = 0;
    upper      = make_segment(1'b0, 2'd0, 36'h0_0000_B00B, 50'h0_0B0B_0000_1111);
    lower      = upper;
    lower.vsid = 50'h0_0B0B_0000_2222;
    plan[12]   = upper;
    for (int trial = 0; trial < 4; trial++) begin
      operation = post_maintenance(OP_SLBMTE, slbmte_data(12, upper));
      wait_maintenance(operation);
      void'(find_page(12, index, -1, -1, 2'd0, 8'd0, request, index));
      index++;
        lookup(trial % 2, request, record);
      lookup(1 - trial % 2, request, record);
      operation = post_maintenance(OP_SLBMTE, slbmte_data(11, lower));
      wait_maintenance(operation);
      lookup(trial % 2, request, record);
      lookup(1 - trial % 2, request, record);
      flush_erat();
      lookup(trial % 2, request, record);
      lower.valid = 1'b0;
      operation = post_maintenance(OP_SLBMTE, slbmte_data(11, lower));
      wait_maintenance(operation);
      lower.valid = 1'b1;
      lookup(trial % 2, request, record);
    end
    upper.valid = 1'b0;
    operation = post_maintenance(OP_SLBMTE, slbmte_data(12, upper));
    wait_maintenance(operation);
  endtask

  // An acknowledge set around the first edge of a core reset still comes once
  task automatic race_reset_acknowledge();
    mnt_record record;
    traffic(1'b1, 500);
    for (int offset = 0; offset < 8; offset++) begin
      wait_edges(random_range(30, 60));
      mnt_reset_offset    = offset;
      mnt_reset_cycles    = random_range(2, 6);
      mnt_reset_with_next = 1'b1;
      record = post_maintenance(offset % 2 ? OP_SLBIA : OP_SLBMTE, slbmte_data(1, plan[1]));
      while (!core_reset_low)
        wait_edges(1);
      while (core_reset_low)
        wait_edges(1);
      wait_maintenance(record);
      program_slb();
    end
    traffic(1'b0);
    wait_idle();
  endtask

  // Restarts while the walk request waits for the walker, then an id freed
  // by a dropped response is used again at once
  task automatic race_walk_ids();
    lookup_t      request;
    lookup_record record;
    mnt_record    operation;
    page_key_t    key;
    int           index;
    walk_record   first;
    walk_record   second;

    index = 30000;
    for (int trial = 0; trial < 8; trial++) begin
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
      index++;
      key = key_of(0, request, 8'd0);

      // Walker not ready: the request waits in the walk register while it goes stale
      walk_ready_rate = 0;
      walk_hold       = 1'b1;
      ls_queue[trial % 2].push_back(request);
      wait_edges(12 + trial);
      operation = post_tlbie_va(key, 1'b1);
      wait_maintenance(operation);
      wait_edges(trial % 4);
      walk_ready_rate = 1000;
      while (walks.size() < 1)
        wait_edges(1);
      wait_edges(20);

      // Both ids of the port busy, then the older one answered and freed
      operation = post_tlbie_va(key, 1'b1);
      wait_maintenance(operation);
      wait_edges(20);
      first  = walks[0];
      second = walks.size() > 1 ? walks[1] : null;
      first.held = 1'b0;
      first.due  = edge_count;
      walk_hold  = 1'b0;
      walk_latency_min = trial % 3;
      walk_latency_max = trial % 3;
      while (ls_inflight[trial % 2].size() > 0 || ls_busy[trial % 2])
        wait_edges(1);
      if (second != null) begin
        second.held = 1'b0;
        second.due  = edge_count + 1;
      end
      wait_idle();
      wait_edges(10);
      lookup(trial % 2, request, record);
    end
    walk_latency_min = 2;
    walk_latency_max = 10;
  endtask

  task automatic test_races();
    program_slb();
    race_stages();
    race_behind_miss();
    race_same_page();
    race_slbie_wait();
    race_tlbie_stream();
    race_sweep();
    race_reset_acknowledge();
    race_walk_ids();
    race_duplicate_segment();
  endtask

  // ------------------------------------------------------------------
  // Test: walk_ids
  // ------------------------------------------------------------------

  function automatic int port_walk_count(int port);
    int count;
    count = 0;
    foreach (walks[index])
      if (walks[index].id[0] == port)
        count++;
    return count;
  endfunction

  task automatic wait_port_walks(bit active [2], int count, string label);
    for (int wait_count = 0; wait_count < 400; wait_count++) begin
      if ((!active[0] || port_walk_count(0) >= count) && (!active[1] || port_walk_count(1) >= count))
        return;
      wait_edges(1);
    end
    fail($sformatf("walk ids: %s, ports %0d%0d never had %0d walks outstanding", label, active[0], active[1], count));
  endtask

  // Fresh pages on both ports, so that every lookup walks and each miss takes
  // again the id that its port freed last
  task automatic walk_ids_back_to_back();
    lookup_t request;
    int      slot [2];
    int      index [2];
    int      walks_before;
    int      earliest_before;

    slot            = '{0, 4};
    index           = '{60000, 60000};
    walks_before    = walk_count;
    earliest_before = walk_earliest;
    walk_reuse_gap  = -1;
    for (int round = 0; round < 64; round++)
      for (int port = 0; port < 2; port++) begin
        void'(find_page(slot[port], index[port], -1, -1, 2'(port), 8'd0, request, index[port]));
        index[port]++;
        request.ea[11:0] = 12'(random32());
        ls_queue[port].push_back(request);
      end
    wait_idle();
    $display("walk ids, back-to-back misses: %0d walks, %0d answered in the first cycle, shortest reuse %0d cycles",
             walk_count - walks_before, walk_earliest - earliest_before, walk_reuse_gap);
    if (walk_count - walks_before < 128)
      fail($sformatf("walk ids: %0d walks for 128 missing pages", walk_count - walks_before));
    if (walk_earliest - earliest_before != walk_count - walks_before)
      fail($sformatf("walk ids: only %0d of %0d walks were answered in the first cycle after the request",
                     walk_earliest - earliest_before, walk_count - walks_before));
  endtask

  // Both ids of a port are held by walks of lookups made stale, so that the
  // restarted lookup waits for an id. The first held response to come back is
  // dropped, and the id it frees is chosen again at the edge the response
  // register empties.
  task automatic walk_ids_freed_by_drop(int trial);
    lookup_t    request [2];
    lookup_t    behind;
    page_key_t  key [2];
    mnt_record  operation;
    walk_record held [2][$];
    walk_record freed [2];
    bit         active [2];
    bit         checked [2];
    int         walks_before [2];
    int         slot [2];
    int         index;
    int         order;
    int         position;
    int         delay;

    slot      = '{0, 4};
    active[0] = trial % 3 != 1;
    active[1] = trial % 3 != 0;
    order     = (trial / 3) % 2;
    delay     = trial >= 6 ? 12 : 0;
    index     = 70000 + 16 * trial;
    walk_hold = 1'b1;
    for (int port = 0; port < 2; port++)
      if (active[port]) begin
        void'(find_page(slot[port], index, -1, -1, 2'd0, 8'd0, request[port], index));
        index++;
        key[port] = key_of(slot[port], request[port], 8'd0);
        ls_queue[port].push_back(request[port]);
        for (int count = 0; count < 2; count++) begin
          void'(find_page(slot[port], index, -1, -1, 2'd0, 8'd0, behind, index));
          index++;
          ls_queue[port].push_back(behind);
        end
      end

    // Two invalidations, each restarting the lookup behind a held walk
    wait_port_walks(active, 1, "first walk");
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 2; port++)
        if (active[port])
          operation = post_tlbie_va(key[port], 1'b1);
      wait_maintenance(operation);
      if (round == 0)
        wait_port_walks(active, 2, "second walk");
    end
    wait_edges(24);

    // Release the freed ids first, one response a cycle, the others after them
    walk_hold = 1'b0;
    position  = 0;
    for (int port = 0; port < 2; port++) begin
      held[port].delete();
      foreach (walks[index_held])
        if (walks[index_held].id[0] == port)
          held[port].push_back(walks[index_held]);
      checked[port]      = !active[port];
      walks_before[port] = port_walks[port];
      if (active[port]) begin
        if (held[port].size() != 2) begin
          fail($sformatf("walk ids trial %0d: port %0d holds %0d walks, expected 2", trial, port, held[port].size()));
          return;
        end
        freed[port]      = held[port][order];
        freed[port].held = 1'b0;
        freed[port].due  = edge_count + position;
        position++;
      end
    end
    for (int port = 0; port < 2; port++)
      if (active[port]) begin
        held[port][1 - order].held = 1'b0;
        held[port][1 - order].due  = edge_count + position + delay;
        position++;
      end

    // The waiting lookup's walk takes the freed id
    for (int wait_count = 0; wait_count < 100 && !(checked[0] && checked[1]); wait_count++) begin
      wait_edges(1);
      for (int port = 0; port < 2; port++)
        if (!checked[port] && port_walks[port] > walks_before[port]) begin
          checked[port] = 1'b1;
          if (last_walk[port].id != freed[port].id)
            fail($sformatf("walk ids trial %0d: port %0d walked on id %0d, expected the freed id %0d",
                           trial, port, last_walk[port].id, freed[port].id));
        end
    end
    if (!(checked[0] && checked[1]))
      fail($sformatf("walk ids trial %0d: no walk after the release", trial));
    wait_idle();
  endtask

  task automatic test_walk_ids();
    int reuses_before;

    program_slb();
    walk_reorder     = 1'b0;
    walk_long_rate   = 0;
    walk_ready_rate  = 1000;
    walk_latency_min = 1;
    walk_latency_max = 1;
    walk_ids_back_to_back();

    reuses_before  = walk_reuses;
    walk_reuse_gap = -1;
    for (int trial = 0; trial < 12; trial++)
      walk_ids_freed_by_drop(trial);
    $display("walk ids, freed by dropped responses: %0d reuses, shortest %0d cycles",
             walk_reuses - reuses_before, walk_reuse_gap);
  endtask

  // ------------------------------------------------------------------
  // Test: replacement
  // ------------------------------------------------------------------

  task automatic test_replacement();
    lookup_t      pages [$];
    page_key_t    keys [$];
    lookup_record record;
    lookup_t      request;
    int           index;
    int           bank;
    int           set;
    int           choice;
    int           walks_seen;
    int           total;

    program_slb();
    walk_latency_min = 2;
    walk_latency_max = 2;
    array.clear();
    walks_seen = 0;
    total      = 0;
    for (int trial = 0; trial < 4; trial++) begin
      bank = trial;
      set  = random_range(0, 255);
      pages.delete();
      keys.delete();
      index = 0;
      while (pages.size() < 7) begin
        void'(find_page(trial % 2 == 0 ? 0 : 6, index, bank, set, 2'd0, 8'd0, request, index));
        index++;
        pages.push_back(request);
        keys.push_back(key_of(trial % 2 == 0 ? 0 : 6, request, 8'd0));
      end

      // Fill in order, then hit orders of every kind
      for (int position = 0; position < 4; position++) begin
        flush_erat();
        exact_lookup(position % 2, pages[position], keys[position], "replacement fill", record);
      end
      for (int step = 0; step < 70; step++) begin
        if (step < 24)
          choice = step % 6;
        else if (step < 40)
          choice = (step * 5) % 7;
        else
          choice = random_range(0, 6);
        flush_erat();
        exact_lookup(step % 2, pages[choice], keys[choice], $sformatf("replacement bank %0d set %0d step %0d", bank, set, step), record);
        walks_seen += record.walks;
        total++;
      end
    end
    $display("replacement: %0d lookups, %0d walks, every victim as the tree predicts", total, walks_seen);
    if (walks_seen == 0 || walks_seen == total)
      fail("replacement run saw no mix of hits and evictions");
  endtask

  // ------------------------------------------------------------------
  // Test: structures
  // ------------------------------------------------------------------

  task automatic expect_erat_miss(string label, lookup_record record);
    if (record.latency() <= HIT_LATENCY)
      fail($sformatf("%s: %s answered in %0d cycles (%s), expected an ERAT miss", label,
                     lookup_text(record.request), record.latency(),
                     record.fault ? $sformatf("fault %0d", record.code) : $sformatf("ra %014h", record.ra)));
  endtask

  task automatic release_walks();
    walk_hold = 1'b0;
    foreach (walks[index]) begin
      walks[index].held = 1'b0;
      walks[index].due  = edge_count + 1;
    end
  endtask

  // A fill whose key is already held is dropped, so every entry stays usable
  task automatic structures_duplicate_fill();
    lookup_t      pages [$];
    lookup_t      request;
    lookup_record record;
    int           index;
    int           first;
    int           offset;

    index = 40000;
    for (int trial = 0; trial < 4; trial++) begin
      pages.delete();
      while (pages.size() < ERAT_ENTRIES) begin
        void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
        index++;
        request.ea[11:0] = 12'(random32());
        pages.push_back(request);
      end

      // Trial 0 walks on both ports, the others hit the array
      if (trial > 0)
        lookup(0, pages[0], record);
      flush_erat();
      first  = trial == 3 ? 1 : 0;
      offset = trial >= 2 ? 1 : 0;
      ls_queue[first].push_back(pages[0]);
      wait_edges(offset);
      ls_queue[1 - first].push_back(pages[0]);
      wait_idle();
      if (ls_last[1 - first].accepted - ls_last[first].accepted != offset)
        fail($sformatf("duplicate fill trial %0d: ports accepted at %0d and %0d, expected %0d apart", trial,
                       ls_last[first].accepted, ls_last[1 - first].accepted, offset));

      for (int position = 1; position < ERAT_ENTRIES; position++)
        lookup(position % 2, pages[position], record);
      for (int position = 0; position < ERAT_ENTRIES; position++) begin
        lookup((position + 1) % 2, pages[position], record);
        expect_latency($sformatf("duplicate fill trial %0d, key %0d of %0d", trial, position, ERAT_ENTRIES), record, 1'b1);
      end
    end
  endtask

  // Both ports fill different keys in one cycle, into free entries or over old ones
  task automatic structures_paired_fills();
    lookup_t      filler [$];
    lookup_t      pair [2];
    lookup_t      request;
    lookup_record record;
    int           bank [2];
    int           index;
    int           set;

    index = 50000;
    while (filler.size() < ERAT_ENTRIES) begin
      void'(find_page(0, index, -1, -1, 2'd0, 8'd0, request, index));
      index++;
      filler.push_back(request);
    end
    for (int trial = 0; trial < 24; trial++) begin
      bank[0] = trial % 4;
      bank[1] = (bank[0] + 1 + (trial / 4) % 3) % 4;
      for (int port = 0; port < 2; port++) begin
        set = random_range(0, 255);
        if (!page_in_set(5, bank[port], set, 0, 8'd0, pair[port], index))
          fail($sformatf("no page found in bank %0d set %0d", bank[port], set));
        lookup(port, pair[port], record);
      end
      flush_erat();
      if (trial >= 12)
        foreach (filler[position])
          lookup(position % 2, filler[position], record);

      ls_queue[0].push_back(pair[0]);
      ls_queue[1].push_back(pair[1]);
      wait_idle();
      for (int port = 0; port < 2; port++)
        if (ls_last[port].latency() != ARRAY_LATENCY || ls_last[port].accepted != ls_last[1 - port].accepted)
          fail($sformatf("paired fill trial %0d: port %0d accepted at %0d took %0d cycles, expected %0d in step with port %0d",
                         trial, port, ls_last[port].accepted, ls_last[port].latency(), ARRAY_LATENCY, 1 - port));
      for (int port = 0; port < 2; port++) begin
        lookup(1 - port, pair[port], record);
        expect_latency($sformatf("paired fill trial %0d (%s ERAT), key of port %0d, bank %0d", trial,
                                 trial >= 12 ? "full" : "empty", port, bank[port]), record, 1'b1);
      end
    end
  endtask

  function automatic bit usable_page(segment_t segment, bit [63:0] ea);
    page_key_t key;
    pte_t      pte;
    key = {model.lpid, segment.psize, page_number(virtual_address(segment, ea), segment.psize)};
    pte = page_table(key, model.generation(key, 0));
    return !pte.fault && pte.prot[3] && pte.prot[1];
  endfunction

  task automatic wait_inject_spent(string label);
    bit [31:0] value;
    for (int attempt = 0; attempt < 4; attempt++) begin
      axi_read(REG_INJECT, value);
      if (value[0] === 1'b0) begin
        reg_arm = 1'b0;
        return;
      end
    end
    fail($sformatf("%s: INJECT still armed after the refill", label));
  endtask

  // Every entry's key, filled from each port with each privilege. Entry e
  // holds one EA in three fills and its complement in the other three, so
  // each stored key bit is seen at 0 and at 1.
  task automatic structures_erat_keys();
    segment_t     family [2];
    bit [63:0]    address [2][ERAT_ENTRIES];
    bit [63:0]    extra_address [2];
    bit [27:0]    draw;
    lookup_t      pages [$];
    lookup_t      extra;
    lookup_t      other;
    lookup_record record;
    mnt_record    operation;
    string        label;
    int           port;
    int           priv;
    int           side;
    int           entry;
    int           check_port;
    int           hits;
    int           misses;
    int           missed_entry;
    longint       answered_before;
    int           walks_before;

    family[0] = make_segment(1'b1, 2'd0, {24'h5A_C3_96, 12'(random32())}, 50'(random64()));
    family[1] = make_segment(1'b1, 2'd0, {~24'h5A_C3_96, 12'(random32())}, 50'(random64()));
    for (entry = 0; entry < ERAT_ENTRIES; entry++)
      do begin
        draw              = 28'(random32());
        address[0][entry] = {family[0].esid[35:12], draw, 12'h000};
        address[1][entry] = {family[1].esid[35:12], ~draw, 12'h000};
      end while (!usable_page(family[0], address[0][entry]) || !usable_page(family[1], address[1][entry]));
    for (side = 0; side < 2; side++)
      do begin
        draw                = 28'(random32());
        extra_address[side] = {family[side].esid[35:12], draw, 12'h000};
      end while (!usable_page(family[side], extra_address[side]));

    for (int combination = 0; combination < 6; combination++) begin
      port  = combination % 2;
      priv  = combination / 2;
      side  = (port + priv) % 2;
      label = $sformatf("ERAT keys from port %0d, priv %0d", port, priv);
      operation = post_tlbia(1'b0);
      wait_maintenance(operation);
      for (int slot = 0; slot < 2; slot++)
        operation = post_maintenance(OP_SLBMTE, slbmte_data(slot, family[slot]));
      wait_maintenance(operation);
      wait_edges(MNT_GAP);

      // Port 0 fills the lowest free entry and port 1 the highest
      pages.delete();
      for (int position = 0; position < ERAT_ENTRIES; position++) begin
        entry = port == 0 ? position : ERAT_ENTRIES - 1 - position;
        pages.push_back(make_lookup(address[side][entry] | 64'(random32() & 32'hFFF), 2'(priv), 1'b0));
      end

      // Each install is corrupted, so a later ERAT miss must walk
      foreach (pages[position]) begin
        axi_write(REG_INJECT, {28'd0, 3'(random_range(0, 7)), 1'b1});
        wait_edges(CONFIG_SETTLE);
        lookup(port, pages[position], record);
        if (record.walks != 1)
          fail($sformatf("%s: fill %0d made %0d walks, expected 1", label, position, record.walks));
        wait_inject_spent(label);
      end

      foreach (pages[position]) begin
        lookup(1 - port, pages[position], record);
        expect_latency($sformatf("%s, entry %0d from port %0d", label, port == 0 ? position : ERAT_ENTRIES - 1 - position,
                                 1 - port), record, 1'b1);
      end

      // One key more replaces one entry. The walk of a missing key is held,
      // so its fill cannot replace another entry before all are checked.
      extra = make_lookup(extra_address[side], 2'(priv), 1'b0);
      lookup(port, extra, record);
      lookup(1 - port, extra, record);
      expect_latency($sformatf("%s, key %0d", label, ERAT_ENTRIES + 1), record, 1'b1);
      walk_hold    = 1'b1;
      check_port   = 1 - port;
      hits         = 0;
      misses       = 0;
      missed_entry = -1;
      foreach (pages[position]) begin
        if (misses >= 2)
          break;
        answered_before = ls_done[check_port];
        walks_before    = port_walks[check_port];
        ls_queue[check_port].push_back(pages[position]);
        for (int count = 0; count < 40 && ls_done[check_port] == answered_before && port_walks[check_port] == walks_before; count++)
          wait_edges(1);
        if (ls_done[check_port] != answered_before && ls_last[check_port].latency() == HIT_LATENCY)
          hits++;
        else begin
          misses++;
          missed_entry = port == 0 ? position : ERAT_ENTRIES - 1 - position;
          check_port   = port;
        end
      end
      release_walks();
      wait_idle();
      if (hits != ERAT_ENTRIES - 1 || misses != 1)
        fail($sformatf("%s: after one fill more %0d of the first %0d keys hit and %0d missed (last at entry %0d), expected %0d and 1",
                       label, hits, ERAT_ENTRIES, misses, missed_entry, ERAT_ENTRIES - 1));

      // The same pages under another privilege never match
      foreach (pages[position]) begin
        other      = pages[position];
        other.priv = 2'((priv + 1 + position % 2) % 3);
        lookup(position % 2, other, record);
        expect_erat_miss($sformatf("%s, entry %0d under priv %0d", label, port == 0 ? position : ERAT_ENTRIES - 1 - position,
                                   other.priv), record);
      end
      axi_write(REG_PERR_LOG, 32'h0000_0001);
    end
    operation = post_tlbia(1'b0);
    wait_maintenance(operation);
    standard_plan();
    program_slb();
  endtask

  function automatic segment_t random_segment(bit one_tb, int slot);
    bit [35:0] esid;
    esid = {19'(random32()), 5'(slot), 12'(random32())};
    return make_segment(one_tb, 2'(slot % 3), esid, 50'(random64()));
  endfunction

  task automatic expect_translated(string label, lookup_record record);
    if (record.fault && record.code == CODE_SEGMENT)
      fail($sformatf("%s: %s answered fault 1, expected a translation", label, lookup_text(record.request)));
  endtask

  // Every SLB slot with 256 MB and 1 TB segments, on both match ports
  task automatic structures_slb();
    lookup_t      samples [32];
    lookup_t      request;
    lookup_record record;
    mnt_record    operation;
    int           index;
    int           rewritten [4];

    operation = post_tlbia(1'b0);
    wait_maintenance(operation);
    foreach (planned[slot]) begin
      plan[slot]    = random_segment(1'b0, slot);
      planned[slot] = 1'b1;
    end
    program_slb();
    foreach (samples[slot]) begin
      void'(find_page(slot, random_range(0, 15), -1, -1, 2'd0, 8'd0, samples[slot], index));
      lookup(slot % 2, samples[slot], record);
      expect_translated($sformatf("256 MB segment in slot %0d", slot), record);
      request      = samples[slot];
      request.priv = 2'd1;
      lookup(1 - slot % 2, request, record);
      expect_translated($sformatf("256 MB segment in slot %0d", slot), record);
    end

    // EA[39:28] belongs to a 256 MB segment's ESID
    foreach (samples[slot])
      for (int bit_index = 28; bit_index < 40; bit_index++) begin
        request               = samples[slot];
        request.ea[bit_index] = ~request.ea[bit_index];
        lookup((slot + bit_index) % 2, request, record);
        if (!(record.fault && record.code == CODE_SEGMENT))
          fail($sformatf("EA %016h, slot %0d's segment with EA[%0d] inverted, answered %s, expected fault 1",
                         request.ea, slot, bit_index,
                         record.fault ? $sformatf("fault %0d", record.code) : "a translation"));
      end

    // Rewriting some slots leaves the others alone
    rewritten = '{2, 13, 30, 7};
    foreach (rewritten[position]) begin
      plan[rewritten[position]] = random_segment(1'b0, rewritten[position]);
      if (position == 3)
        plan[rewritten[position]].valid = 1'b0;
      operation = post_maintenance(OP_SLBMTE, slbmte_data(rewritten[position], plan[rewritten[position]]));
      if (position < 3)
        void'(find_page(rewritten[position], 0, -1, -1, 2'd0, 8'd0, samples[rewritten[position]], index));
    end
    wait_maintenance(operation);
    wait_edges(MNT_GAP);
    foreach (samples[slot]) begin
      lookup(1 - slot % 2, samples[slot], record);
      if (slot == rewritten[3]) begin
        if (!(record.fault && record.code == CODE_SEGMENT))
          fail("slot invalidated by slbmte still translates");
      end
      else
        expect_translated($sformatf("slot %0d after slbmte of slots 2, 13, 30 and 7", slot), record);
    end

    // 1 TB segments ignore EA[39:28]
    foreach (planned[slot])
      plan[slot] = random_segment(1'b1, slot);
    program_slb();
    foreach (samples[slot]) begin
      request = make_lookup({plan[slot].esid[35:12], 40'(random64())}, 2'd0, 1'b0);
      lookup(slot % 2, request, record);
      expect_translated($sformatf("1 TB segment in slot %0d", slot), record);
      request.ea[39:28] = ~request.ea[39:28];
      lookup(1 - slot % 2, request, record);
      expect_translated($sformatf("1 TB segment in slot %0d, EA[39:28] inverted", slot), record);
      request.ea[39:28] = plan[slot].esid[11:0];
      request.priv      = 2'd1;
      lookup(slot % 2, request, record);
      expect_translated($sformatf("1 TB segment in slot %0d, EA[39:28] equal to the ESID", slot), record);
    end

    operation = post_tlbia(1'b0);
    wait_maintenance(operation);
    standard_plan();
    program_slb();
  endtask

  task automatic remove_page(page_key_t key);
    mnt_record operation;
    operation = post_tlbie_va(key, 1'b0);
    wait_maintenance(operation);
    array.invalidate_key(key);
  endtask

  // Valid bits of every row, disturbed by clears and installs in other rows
  // at the same set position
  task automatic structures_valid_bits();
    lookup_t      pages [4][32][2];
    page_key_t    keys [4][32][2];
    bit           removed [4][32][2];
    lookup_record record;
    mnt_record    operation;
    int           index;
    int           set;

    operation = post_tlbia(1'b0);
    wait_maintenance(operation);
    program_slb();
    array.clear();
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 32; row++) begin
        set   = row * 8 + row % 8;
        index = 0;
        for (int way = 0; way < 2; way++) begin
          if (!page_in_set(0, bank, set, index, 8'd0, pages[bank][row][way], index))
            fail($sformatf("no page found in bank %0d set %0d", bank, set));
          index++;
          keys[bank][row][way]    = key_of(0, pages[bank][row][way], 8'd0);
          removed[bank][row][way] = 1'b0;
        end
      end

    // Rows of one position are filled in turn
    for (int group = 0; group < 4; group++)
      for (int position = 0; position < 8; position++)
        for (int bank = 0; bank < 4; bank++)
          for (int way = 0; way < 2; way++)
            exact_lookup((bank + way) % 2, pages[bank][position + 8 * group][way],
                         keys[bank][position + 8 * group][way], "valid bits install", record);

    for (int round = 0; round < 2; round++) begin
      for (int position = 0; position < 8; position++)
        for (int bank = 0; bank < 4; bank++) begin
          remove_page(keys[bank][position + 8 + 16 * round][0]);
          remove_page(keys[bank][position + 16 - 16 * round][1]);
          removed[bank][position + 8 + 16 * round][0]  = 1'b1;
          removed[bank][position + 16 - 16 * round][1] = 1'b1;
        end
      flush_erat();
      for (int pass = 0; pass < 2; pass++)
        for (int bank = 0; bank < 4; bank++)
          for (int row = 0; row < 32; row++)
            for (int way = 0; way < 2; way++)
              if (removed[bank][row][way] == pass) begin
                exact_lookup((row + way) % 2, pages[bank][row][way], keys[bank][row][way],
                             $sformatf("valid bits round %0d bank %0d row %0d way %0d", round, bank, row, way), record);
                removed[bank][row][way] = 1'b0;
              end
    end
  endtask

  // Pseudo-LRU of every bank and set position. The order writes each tree
  // bit to both values and lets a victim depend on each value.
  task automatic structures_lru();
    lookup_t      pages [32][7];
    page_key_t    keys [32][7];
    lookup_record record;
    mnt_record    operation;
    int           order [20];
    int           index;
    int           set;
    int           bank;
    int           walks_seen;

    order = '{0, 1, 2, 3, 0, 3, 1, 5, 4, 0, 4, 3, 2, 1, 6, 2, 5, 0, 6, 3};
    operation = post_tlbia(1'b0);
    wait_maintenance(operation);
    program_slb();
    array.clear();
    for (int group = 0; group < 32; group++) begin
      bank  = group / 8;
      set   = random_range(0, 31) * 8 + group % 8;
      index = 0;
      for (int page = 0; page < 7; page++) begin
        if (!page_in_set(5, bank, set, index, 8'd0, pages[group][page], index))
          fail($sformatf("no page found in bank %0d set %0d", bank, set));
        index++;
        keys[group][page] = key_of(5, pages[group][page], 8'd0);
      end
    end
    walks_seen = 0;
    foreach (order[step]) begin
      flush_erat();
      for (int group = 0; group < 32; group++) begin
        exact_lookup((group + step) % 2, pages[group][order[step]], keys[group][order[step]],
                     $sformatf("LRU bank %0d position %0d step %0d", group / 8, group % 8, step), record);
        walks_seen += record.walks;
      end
    end
    if (walks_seen != 32 * 15)
      fail($sformatf("LRU run made %0d walks, expected %0d", walks_seen, 32 * 15));
  endtask

  task automatic test_structures();
    program_slb();
    walk_latency_min = 2;
    walk_latency_max = 2;
    structures_duplicate_fill();
    structures_paired_fills();
    structures_erat_keys();
    structures_slb();
    structures_valid_bits();
    structures_lru();
  endtask

  // ------------------------------------------------------------------
  // Test: random
  // ------------------------------------------------------------------

  task automatic test_random();
    int port;
    int pages;

    program_slb();
    fill_pool(0, 128);
    fill_pool(1, 128);
    ls_store_rate        = 300;
    ls_bad_priv_rate     = 10;
    walk_latency_min     = 2;
    walk_latency_max     = 50;
    walk_long_rate       = 20;
    walk_reorder         = 1'b1;
    walk_ready_rate      = 850;
    walk_bad_parity_rate = 15;
    axi_ready_rate       = 800;
    traffic(1'b1, 700);
    for (int step = 0; step < 400; step++) begin
      wait_edges(random_range(20, 150));
      if (chance(450) && mnt_queue.size() == 0)
        random_maintenance();
      if (chance(120) && axi_writes.size() == 0)
        random_config_change();
      if (chance(80))
        void'(post_axi_write(REG_INJECT, {28'd0, 3'(random_range(0, 7)), 1'b1}, 4'hF, 0, 0));
      if (chance(60))
        void'(post_axi_read(12'(random_range(0, 4) * 4)));
      if (chance(10)) begin
        core_reset_request = random_range(2, 12);
        wait_edges(2);
        while (core_reset_low)
          wait_edges(1);
        program_slb();
      end
      if (chance(8))
        axi_reset_request = random_range(1, 6);
      if (chance(100)) begin
        port  = random_range(0, 1);
        pages = random_range(16, 160);
        fill_pool(port, pages);
        ls_rate[0] = random_range(200, 1000);
        ls_rate[1] = random_range(200, 1000);
      end
      reprogram_if_empty();
    end
    traffic(1'b0);
    walk_bad_parity_rate = 0;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // Every bench variable is set here, because a netlist run starts them random
  function automatic void clear_bench_state();
    errors                 = 0;
    verbose                = 1'b0;
    check_from             = 4;
    disturbed              = 0;
    core_reset_request     = 0;
    axi_reset_request      = 0;
    core_reset_low         = 1'b0;
    axi_reset_low          = 1'b0;
    core_reset_left        = 0;
    axi_reset_left         = 0;
    core_reset_first       = -1;
    core_reset_release     = -1;
    axi_reset_first        = -1;
    axi_reset_release      = -1;
    core_reset_applied     = 1'b1;
    power_on               = 1'b0;
    core_resets            = 0;
    axi_resets             = 0;
    ls_store_rate          = 0;
    ls_bad_priv_rate       = 0;
    ls_timeout             = 4000;
    walk_current           = null;
    walk_latency_min       = 2;
    walk_latency_max       = 10;
    walk_long_rate         = 0;
    walk_reorder           = 1'b0;
    walk_hold              = 1'b0;
    walk_hold_before_reset = 1'b0;
    walk_bad_parity_rate   = 0;
    walk_bad_parity_next   = 0;
    walk_ready_rate        = 1000;
    walk_count             = 0;
    walk_bad_count         = 0;
    walk_request_held      = 1'b0;
    walk_request_data      = '0;
    walk_presented         = 1'b0;
    walk_reuses            = 0;
    walk_reuse_gap         = -1;
    walk_earliest          = 0;
    for (int id = 0; id < 4; id++) begin
      walk_response_edge[id] = -1;
      walk_reuse_pending[id] = 1'b0;
    end
    mnt_current            = null;
    mnt_last_ack           = -1;
    mnt_accepted_count     = 0;
    mnt_acked_count        = 0;
    mnt_reset_with_next    = 1'b0;
    mnt_reset_offset       = 0;
    mnt_reset_cycles       = 0;
    reset_later_countdown  = 0;
    reset_later_cycles     = 0;
    axi_write_current      = null;
    axi_read_current       = null;
    axi_aw_done            = 1'b0;
    axi_w_done             = 1'b0;
    axi_b_seen             = 1'b0;
    axi_aw_wait            = 0;
    axi_w_wait             = 0;
    axi_ar_done            = 1'b0;
    axi_r_seen             = 1'b0;
    axi_ar_fresh           = 1'b0;
    axi_overlap            = 1'b0;
    axi_early_aw           = 1'b0;
    axi_early_w            = 1'b0;
    axi_write_started      = 0;
    axi_read_started       = 0;
    axi_ready_rate         = 1000;
    axi_config_writes      = 0;
    inject_written         = -1;
    check_walk_timing      = 1'b0;
    late_walks             = 0;
    for (int port = 0; port < 2; port++) begin
      ls_busy[port]            = 1'b0;
      ls_random[port]          = 1'b0;
      ls_rate[port]            = 0;
      ls_done[port]            = 0;
      ls_accepts[port]         = 0;
      ls_worst[port]           = 0;
      ls_previous_answer[port] = 0;
      ls_last[port]            = null;
      last_walk[port]          = null;
      port_walks[port]         = 0;
      ls_current[port]         = '0;
    end
    reset_registers();
    standard_plan();
  endfunction

  initial begin
    longint limit;

    test_name = "random";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(seed);
    void'(random32());

    model = new();
    array = new();
    clear_bench_state();
    verbose = $test$plusargs("verbose");
    for (int port = 0; port < 2; port++) begin
      ls_req_valid[port] = 1'b0;
      ls_req_ea[port]    = '0;
      ls_req_priv[port]  = '0;
      ls_req_store[port] = 1'b0;
    end
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    mnt_req_valid = 1'b0;
    mnt_req_op    = '0;
    mnt_req_src   = 1'b0;
    mnt_req_data  = '0;
    wk_req_ready  = 1'b0;
    wk_rsp_valid  = 1'b0;
    wk_rsp_id     = '0;
    wk_rsp_fault  = 1'b0;
    wk_rsp_entry  = '0;
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_rready    = 1'b0;

    case (test_name)
      "latency":     limit = 60000;
      "workload":    limit = 80000;
      "maintenance": limit = 200000;
      "resets":      limit = 80000;
      "parity":      limit = 60000;
      "axi":         limit = 40000;
      "races":       limit = 200000;
      "replacement": limit = 60000;
      "structures":  limit = 150000;
      "walk_ids":    limit = 20000;
      default:       limit = 120000;
    endcase
    watchdog_edges = limit;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset from time zero
    core_reset_request = 8;
    axi_reset_request  = 4;
    wait_edges(2);
    while (core_reset_low || axi_reset_low)
      wait_edges(1);
    wait_edges(4);

    case (test_name)
      "latency":     test_latency();
      "workload":    test_workload();
      "maintenance": test_maintenance();
      "resets":      test_resets();
      "parity":      test_parity();
      "axi":         test_axi();
      "races":       test_races();
      "replacement": test_replacement();
      "structures":  test_structures();
      "walk_ids":    test_walk_ids();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain
    traffic(1'b0);
    foreach (walks[index])
      walks[index].held = 1'b0;
    walk_hold = 1'b0;
    wait_idle();
    wait_edges(200);
    if (ls_inflight[0].size() > 0 || ls_inflight[1].size() > 0 || mnt_outstanding.size() > 0)
      fail("transactions left at the end");
    $display("lookups %0d + %0d, walks %0d (%0d with bad parity), operations %0d, configuration writes %0d, core resets %0d, AXI resets %0d",
             ls_done[0], ls_done[1], walk_count, walk_bad_count, mnt_acked_count, axi_config_writes,
             core_resets, axi_resets);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
