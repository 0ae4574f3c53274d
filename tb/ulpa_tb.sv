// Self-checking testbench of the uplink PDU pre-assembler.
//
// The drivers play the L2 fabric, the cipher engine, the PHY and the uplink
// encoder. On every clk_core edge the monitor checks the pairing and reset
// rules of the input streams, rebuilds every MAC PDU and compares it byte by
// byte with the reference model, and checks each field of every status beat
// against the range that the model allows. Each +test= name selects one run.

module ulpa_tb;
  import ulpa_model_pkg::*;

  localparam longint WATCHDOG_CYCLES = 150000;
  localparam int GIVE_UP_CYCLES = 400;
  localparam int STATUS_WAIT_CYCLES = 300;
  localparam int MAX_ERRORS = 20;

  // Core cycles within which the grant side sees a pop of the grant FIFO, two
  // clk_grant edges through the read pointer's synchronizer and some room
  localparam int FIFO_VIEW_CYCLES = 4;

  // Ports of the block
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_grant;
  logic         rst_grant_n;
  logic         sdu_valid;
  logic         sdu_ready;
  logic [127:0] sdu_data;
  logic         sdu_first;
  logic         sdu_last;
  logic [3:0]   sdu_empty;
  logic         sdu_kind;
  logic [4:0]   sdu_channel;
  logic [13:0]  sdu_length;
  logic [17:0]  sdu_pdcp_sn;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         ks_first;
  logic         pdu_valid;
  logic         pdu_ready;
  logic [127:0] pdu_data;
  logic         pdu_first;
  logic         pdu_last;
  logic [3:0]   pdu_empty;
  logic         pdu_kind;
  logic         grant_valid;
  logic [17:0]  grant_bytes;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Values for the inputs, computed by the bench and copied to the pins by
  // module code, because the simulator does not wake logic on writes made
  // inside class methods
  logic         sdu_valid_d = 1'b0;
  logic [127:0] sdu_data_d;
  logic         sdu_first_d = 1'b0;
  logic         sdu_last_d = 1'b0;
  logic [3:0]   sdu_empty_d;
  logic         sdu_kind_d = 1'b0;
  logic [4:0]   sdu_channel_d;
  logic [13:0]  sdu_length_d;
  logic [17:0]  sdu_pdcp_sn_d;
  logic         ks_valid_d = 1'b0;
  logic [127:0] ks_data_d;
  logic         ks_first_d = 1'b0;
  logic         pdu_ready_d = 1'b0;
  logic         grant_valid_d = 1'b0;
  logic [17:0]  grant_bytes_d;
  bit           core_reset_hold = 1'b1;
  bit           grant_reset_hold = 1'b1;
  logic         test_mode_d = 1'b0;
  logic         scan_en_d = 1'b0;

  ulpa dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_grant   (clk_grant),
    .rst_grant_n (rst_grant_n),
    .sdu_valid   (sdu_valid),
    .sdu_ready   (sdu_ready),
    .sdu_data    (sdu_data),
    .sdu_first   (sdu_first),
    .sdu_last    (sdu_last),
    .sdu_empty   (sdu_empty),
    .sdu_kind    (sdu_kind),
    .sdu_channel (sdu_channel),
    .sdu_length  (sdu_length),
    .sdu_pdcp_sn (sdu_pdcp_sn),
    .ks_valid    (ks_valid),
    .ks_ready    (ks_ready),
    .ks_data     (ks_data),
    .ks_first    (ks_first),
    .pdu_valid   (pdu_valid),
    .pdu_ready   (pdu_ready),
    .pdu_data    (pdu_data),
    .pdu_first   (pdu_first),
    .pdu_last    (pdu_last),
    .pdu_empty   (pdu_empty),
    .pdu_kind    (pdu_kind),
    .grant_valid (grant_valid),
    .grant_bytes (grant_bytes),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Stream items

  typedef struct {
    logic [127:0] data;
    bit           first;
    bit           last;
    logic [3:0]   empty;
    bit           kind;
    logic [4:0]   channel;
    logic [13:0]  length;
    logic [17:0]  pdcp_sn;
    int           id;
    int           beat;
  } sdu_beat_t;

  typedef struct {
    logic [127:0] data;
    bit           first;
    int           id;
    int           beat;
  } ks_beat_t;

  typedef struct {
    int bytes;
    int gap;
    int phase_bin;
    bit measure;
    bit may_drop;
  } grant_request_t;

  typedef struct {
    int     bytes;
    longint g0_cycle;
    real    phase;
    bit     measure;
    bit     behind_status;
    bit     may_drop_full;
    bit     may_drop_reset;
    bit     flag_shown;
    longint edge_number;
    realtime edge_time;
  } grant_record_t;

  typedef struct {
    longint edge_number;
    longint first_beat_cycle;
  } grant_start_t;

  typedef struct {
    longint cycle;
    int     value;
  } drop_report_t;

  typedef struct {
    underrun_t verdict;
    longint    g0_cycle;
    bit        shown;
  } underrun_record_t;

  typedef struct {
    int channel;
    int lcid;
    int level;
    int lcg;
    int pbr;
    int bucket;
    bit pdcp_sn18;
    bit rlc_sn18;
    int ring_units;
    int desc_units;
    int sn_next;
    int poll_pdu;
    int poll_byte;
  } plan_t;

  class sdu_record;
    int      id;
    int      channel;
    int      length;
    int      pdcp_sn;
    int      lines;
    octets_t data;
    octets_t keystream;
    bit      admitted;
    ulpa_pdu pdu;
  endclass

  // Run state
  string     test_name;
  bit        verbose;
  real       core_half;
  real       grant_half;
  longint    cycle;
  int        errors;
  ulpa_model model;
  int        num_channels;
  bit        channels_known;

  // Drivers
  sdu_beat_t      sdu_queue[$];
  sdu_beat_t      sdu_current;
  bit             sdu_presenting;
  bit             sdu_taken;
  bit             sdu_withdraw;
  int             sdu_valid_percent;
  ks_beat_t       ks_queue[$];
  ks_beat_t       ks_current;
  bit             ks_presenting;
  bit             ks_taken;
  bit             ks_pause;
  int             ks_valid_percent;
  int             pdu_ready_percent;
  longint         ready_hold_until;
  bit             ready_alternate;
  int             ready_phase;
  grant_request_t grant_queue[$];
  grant_request_t grant_current;
  bit             grant_presenting;
  int             grant_wait;

  // Reset tracking, by the synchronizer rule of the specification
  bit     core_sync1;
  bit     core_sync2;
  bit     core_resetting;
  longint core_edges;
  longint core_reset_end_cycle;
  longint first_access_cycle;
  longint core_fall_edge;
  bit     core_pin_was_high;
  bit     grant_sync1;
  bit     grant_sync2;
  bit     grant_resetting;
  longint grant_edges;
  longint grant_reset_end_edge;
  bit     sdu_discarding;
  bit     ks_discarding;

  // Output tracking
  bit        mac_active;
  octets_t   mac_bytes;
  longint    mac_first_cycle;
  int        mac_beats_now;
  int        mac_ready_now;
  bit        status_active;
  int        status_index;
  logic [127:0] status_buffer[$];
  longint    status_seen;
  longint    status_expected;
  int        seq_expected;
  bit        requests_merge;
  longint    grants_completed;
  longint    total_mac_beats;
  longint    total_mac_ready_cycles;
  int        bubble_pdus;
  int        mac_mismatches;
  bit        check_bubbles;
  bit        check_lone_short;
  int        lone_short_seen[int];
  int        beat_end_bubbles;
  string     bubble_note;
  int        mac_gaps[$];
  longint    mac_gap_cycles[$];
  int        idle_ready_cycles;
  longint    output_free_cycle;
  longint    last_status_cycle;
  int        watch_channel;
  int        watch_hold;
  underrun_record_t underruns[$];

  // Bubble census of the scratch run
  bit        scratch_active;
  longint    scratch_pdus;
  longint    scratch_bubbles;
  longint    scratch_bubble_pdus;
  longint    scratch_disallowed;
  longint    scratch_disallowed_pdus;
  int        scratch_allowed[string];
  bit        scratch_strict[string];
  bit        flag_values[$];

  // Grants
  grant_record_t pending_grants[$];
  longint    gdrop_counted;
  longint    gdrop_low;
  int        gdrop_last_seen;
  int        grants_lost_in_reset;
  bit        fifo_loss_certain;
  int        grants_surviving;
  int        latency_max;
  int        latency_max_plain;
  int        latency_max_status;
  int        latency_count;
  int        phase_bins[10];
  bit           fifo_room_check;
  grant_start_t grant_starts[$];
  drop_report_t drop_reports[$];
  int           fifo_losses_judged;
  int           fifo_losses_three;

  // Fabric view
  sdu_record sdu_records[int];
  ulpa_pdu   writing_pdus[$];
  int        next_sdu_id;
  int        pending_lines[CHANNEL_SLOTS];
  int        pending_descs[CHANNEL_SLOTS];
  longint    lines_sent[CHANNEL_SLOTS];
  longint    descs_sent[CHANNEL_SLOTS];
  int        status_lines[CHANNEL_SLOTS];
  int        status_descs[CHANNEL_SLOTS];
  plan_t     plans[CHANNEL_SLOTS];
  int        ring_cursor;
  int        desc_cursor;
  int        lcid_pool[$];

  // Credit run
  int        credit_channel;
  int        credit_drops_seen;
  int        credit_drops;
  string     credit_note;
  longint    credit_read_cycle[CHANNEL_SLOTS];
  longint    first_beat_cycle[CHANNEL_SLOTS];
  longint    tight_sdus[int];
  int        credit_sent;
  int        tight_sent;
  int        tight_hits;
  int        tight_chained;

  // Priority change run
  realtime   core_edge_time;
  realtime   core_period;
  realtime   grant_edge_time;
  realtime   grant_period;
  longint    config_cycle;

  // Random numbers of our own, so that every simulator sees the same stimulus.
  // Each process that draws has its own stream, because the order in which
  // processes wake at one time step differs between simulators.
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function int unsigned next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function int pick(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction

    function logic [127:0] next128();
      logic [127:0] word;
      word[31:0] = next32();
      word[63:32] = next32();
      word[95:64] = next32();
      word[127:96] = next32();
      return word;
    endfunction
  endclass

  // Everything the bench does is in one class, so that each method is built once
  class ulpa_bench;
    random_stream stimulus = new(64'h9e37_79b9_7f4a_7c15);
    random_stream drivers = new(64'h2545_f491_4f6c_dd1d);
    random_stream grants = new(64'hd1b5_4a32_d192_ed03);

    function int unsigned random32();
      return stimulus.next32();
    endfunction

    function int pick(int low, int high);
      return stimulus.pick(low, high);
    endfunction

    function bit chance(int percent);
      return stimulus.chance(percent);
    endfunction

    function logic [127:0] random128();
      return stimulus.next128();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
      if (errors == MAX_ERRORS) begin
        $display("BENCH FAIL: stopped after %0d errors", MAX_ERRORS);
        $finish;
      end
    endfunction

    // Core edge checks and bookkeeping

    function void core_edge();
      bit in_reset;
      cycle++;
      if (cycle == WATCHDOG_CYCLES) begin
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      core_edges++;
      core_period = $realtime - core_edge_time;
      core_edge_time = $realtime;
      in_reset = core_sync2;
      core_sync2 = core_sync1;
      core_sync1 = !rst_core_n;
      if (!rst_core_n && core_pin_was_high)
        core_fall_edge = core_edges;
      core_pin_was_high = rst_core_n;
      sdu_taken = 0;
      ks_taken = 0;

      // The initial reset acts on the third edge, and nothing earlier is judged
      if (core_edges < 4)
        return;

      if ($isunknown({pdu_valid, sdu_ready, ks_ready}))
        fail("pdu_valid, sdu_ready or ks_ready is unknown");

      if (in_reset) begin
        if (!core_resetting) begin
          core_resetting = 1;
          core_reset_begins();
        end
        if (sdu_ready === 1'b1 || ks_ready === 1'b1 || pdu_valid === 1'b1)
          fail($sformatf("sdu_ready %0b, ks_ready %0b, pdu_valid %0b on edge %0d after the pin fell, with the core domain in reset",
                         sdu_ready, ks_ready, pdu_valid, core_edges - core_fall_edge + 1));
        return;
      end
      if (core_resetting) begin
        core_resetting = 0;
        core_reset_end_cycle = cycle;
        first_access_cycle = 0;
      end

      ingress_edge();
      output_edge();

      // PDUs whose writes a read may have held keep the wide margin
      while (writing_pdus.size() > 0 && writing_pdus[0].stored_cycle + WRITE_WINDOW < cycle)
        void'(writing_pdus.pop_front());
      if (pending_grants.size() > 0 || mac_active)
        foreach (writing_pdus[i])
          writing_pdus[i].margin = PUBLISH_MARGIN;

      // Grants that never show up
      if (pending_grants.size() > 0 && !mac_active && idle_ready_cycles > GIVE_UP_CYCLES) begin
        while (pending_grants.size() > 0) begin
          grant_record_t g;
          g = pending_grants.pop_front();
          if (g.may_drop_full || g.may_drop_reset)
            grant_lost(g);
          else
            fail($sformatf("the grant of %0d bytes sampled after cycle %0d gave no MAC PDU",
                           g.bytes, g.g0_cycle));
        end
      end
    endfunction

    function void core_reset_begins();
      model.reset();
      writing_pdus.delete();
      pending_grants.delete();
      underruns.delete();
      mac_active = 0;
      mac_bytes.delete();
      status_active = 0;
      status_buffer.delete();
      status_seen = 0;
      status_expected = 0;
      seq_expected = 0;
      gdrop_counted = 0;
      gdrop_low = 0;
      gdrop_last_seen = 0;
      grant_starts.delete();
      drop_reports.delete();
      sdu_discarding = 1;
      ks_discarding = 1;
      for (int c = 0; c < CHANNEL_SLOTS; c++) begin
        lines_sent[c] = 0;
        descs_sent[c] = 0;
        status_lines[c] = 0;
        status_descs[c] = 0;
      end
    endfunction

    // Input streams

    function void ingress_edge();
      sdu_beat_t s;
      ks_beat_t  k;
      bit s_transfer;
      bit k_transfer;
      bit s_discard;
      bit k_discard;
      bit s_config;
      bit s_data;
      bit k_data;

      s = sdu_current;
      k = ks_current;
      s_transfer = sdu_presenting && sdu_ready === 1'b1;
      k_transfer = ks_presenting && ks_ready === 1'b1;
      s_discard = sdu_presenting && sdu_discarding && !s.first;
      k_discard = ks_presenting && ks_discarding && !k.first;
      s_config = sdu_presenting && !s_discard && s.first && s.kind;
      s_data = sdu_presenting && !s_discard && !s_config;
      k_data = ks_presenting && !k_discard;

      // Ready rules of the pairing, outside the realignment after a reset
      if (!sdu_discarding && !ks_discarding) begin
        if (s_data && k_data && sdu_ready !== ks_ready)
          fail($sformatf("sdu_ready %0b and ks_ready %0b differ for an SDU beat and a keystream beat",
                         sdu_ready, ks_ready));
        if (s_data && !ks_presenting && sdu_ready === 1'b1)
          fail("sdu_ready high for an SDU data beat without ks_valid");
        if (k_data && !sdu_presenting && ks_ready === 1'b1)
          fail("ks_ready high without sdu_valid");
        if (s_config && ks_presenting && ks_ready === 1'b1)
          fail("ks_ready high while a configuration beat is offered");
      end

      // Data beats and keystream beats move together
      if (s_transfer && s_data && !(k_transfer && k_data))
        fail($sformatf("SDU %0d beat %0d transferred without a keystream beat", s.id, s.beat));
      if (k_transfer && k_data && !(s_transfer && s_data))
        fail($sformatf("keystream beat %0d of SDU %0d transferred without its SDU beat", k.beat, k.id));
      if (s_transfer && s_data && k_transfer && k_data && (s.id != k.id || s.beat != k.beat))
        fail($sformatf("SDU %0d beat %0d paired with keystream beat %0d of SDU %0d",
                       s.id, s.beat, k.beat, k.id));

      if (sdu_presenting && s.first)
        sdu_discarding = 0;
      if (ks_presenting && k.first)
        ks_discarding = 0;

      sdu_taken = s_transfer;
      ks_taken = k_transfer;
      if (s_transfer && first_access_cycle == 0)
        first_access_cycle = cycle;

      if (s_transfer && s_config)
        configuration_taken(s);
      if (s_transfer && s_data && k_transfer && k_data)
        sdu_beat_taken(s);
    endfunction

    function void configuration_taken(sdu_beat_t s);
      config_cycle = cycle;
      if (verbose)
        $display("configuration at cycle %0d: channel %0d word %h", cycle, s.channel, s.data);
      if (s.data[3:0] != OP_STATUS && pending_grants.size() > 0)
        fail("bench fault: channel settings changed with a grant in flight");
      if (s.data[3:0] == OP_STATUS && s.channel < num_channels && !requests_merge)
        status_expected++;
      model.configure(int'(s.channel), s.data);
    endfunction

    function void sdu_beat_taken(sdu_beat_t s);
      sdu_record r;
      if (!sdu_records.exists(s.id))
        return;
      r = sdu_records[s.id];
      if (s.first) begin
        admission_t verdict;
        verdict = model.judge(r.channel, r.length, pending_grants.size() > 0);
        if (verbose)
          $display("SDU %0d of %0d bytes on channel %0d at cycle %0d: %s, %0d lines, %0d free, %0d released, %0d reported",
                   r.id, r.length, r.channel, cycle, verdict.name(), r.lines, model.channel[r.channel].free_lines(),
                   model.channel[r.channel].lines_released, model.channel[r.channel].lines_reported);
        pending_lines[r.channel] -= r.lines;
        pending_descs[r.channel] -= 1;
        if (tight_sdus.exists(r.id)) begin
          if (cycle == tight_sdus[r.id] + 1) begin
            tight_hits++;
            if (first_beat_cycle[r.channel] == cycle - 1)
              tight_chained++;
          end
          tight_sdus.delete(r.id);
        end
        first_beat_cycle[r.channel] = cycle;
        case (verdict)
          ADMIT: begin
            r.pdu = model.admit(r.channel, r.id, r.length, r.pdcp_sn, cipher(r.data, r.keystream));
            r.admitted = 1;
          end
          DROP:
            model.drop(r.channel, r.length, cycle);
          UNDECIDED:
            fail($sformatf("bench fault: SDU %0d sent to channel %0d beyond its known room", r.id, r.channel));
          default: ;
        endcase
      end
      if (s.last) begin
        if (r.admitted) begin
          r.pdu.stored_cycle = cycle;
          r.pdu.margin = SURE_MARGIN + ((r.pdu.lines > beats_for(r.length)) ? 1 : 0);
          writing_pdus.push_back(r.pdu);
        end
        sdu_records.delete(s.id);
      end
    endfunction

    // Output stream

    function void output_edge();
      bit transfer;
      longint earliest;
      transfer = pdu_valid === 1'b1 && pdu_ready === 1'b1;
      earliest = output_free_cycle - 1;
      if (pdu_valid !== 1'b1 || transfer)
        output_free_cycle = cycle;
      if (transfer && pdu_kind === 1'b0 && !mac_active)
        mac_ready_now = 0;
      if (pdu_ready === 1'b1 && (mac_active || (transfer && pdu_kind === 1'b0)))
        mac_ready_now++;
      if (!transfer) begin
        if (pdu_ready === 1'b1)
          idle_ready_cycles++;
        if (pdu_ready === 1'b1 && mac_active) begin
          mac_gaps.push_back(mac_beats_now);
          mac_gap_cycles.push_back(cycle);
        end
        return;
      end
      idle_ready_cycles = 0;

      if ($isunknown({pdu_first, pdu_last, pdu_empty, pdu_kind}))
        fail("pdu_first, pdu_last, pdu_empty or pdu_kind is unknown on a transfer");
      if (!pdu_last && pdu_empty != 0)
        fail($sformatf("pdu_empty is %0d on a beat that is not the last", pdu_empty));
      if (pdu_kind)
        status_beat(earliest);
      else
        mac_beat();
    endfunction

    function void mac_beat();
      int used;
      if (!mac_active) begin
        if (!pdu_first)
          fail("MAC PDU beat without pdu_first after the previous packet ended");
        mac_active = 1;
        mac_bytes.delete();
        mac_first_cycle = cycle;
        mac_beats_now = 0;
        mac_gaps.delete();
        mac_gap_cycles.delete();
      end else if (pdu_first) begin
        fail("pdu_first inside a MAC PDU");
      end
      used = pdu_last ? 16 - pdu_empty : 16;
      for (int i = 0; i < used; i++) begin
        if ($isunknown(pdu_data[8 * i +: 8]))
          fail($sformatf("MAC PDU byte %0d is unknown", mac_bytes.size()));
        mac_bytes.push_back(pdu_data[8 * i +: 8]);
      end
      mac_beats_now++;
      if (pdu_last) begin
        mac_active = 0;
        mac_finished();
      end
    endfunction

    function void mac_finished();
      grant_record_t g;
      octets_t expected;
      int size;
      size = mac_bytes.size();
      while (pending_grants.size() > 0 && pending_grants[0].bytes != size
             && (pending_grants[0].may_drop_full || pending_grants[0].may_drop_reset))
        grant_lost(pending_grants.pop_front());
      if (pending_grants.size() == 0 || pending_grants[0].bytes != size) begin
        fail($sformatf("MAC PDU of %0d bytes in %0d beats matches no grant (next grant: %0d bytes)",
                       size, mac_beats_now, pending_grants.size() > 0 ? pending_grants[0].bytes : -1));
        return;
      end
      g = pending_grants.pop_front();
      grants_surviving++;
      if (fifo_room_check)
        grant_starts.push_back('{g.edge_number, mac_first_cycle});

      if (g.measure) begin
        int latency;
        latency = int'(mac_first_cycle - g.g0_cycle);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (g.behind_status) begin
          if (latency > latency_max_status)
            latency_max_status = latency;
        end else if (latency > latency_max_plain) begin
          latency_max_plain = latency;
        end
        phase_bins[int'(g.phase * 10.0) % 10]++;
        if (latency > 12)
          fail($sformatf("grant of %0d bytes at phase %0.3f: first beat %0d core edges after the grant edge",
                         g.bytes, g.phase, latency));
      end

      expected = model.trim(g.bytes, g.g0_cycle, cycle, mac_bytes);
      compare_mac(g, expected);
      if (scratch_active)
        scratch_classify(g);
      if (model.underrun != NO_UNDERRUN)
        underruns.push_back('{model.underrun, g.g0_cycle, g.flag_shown});
      grants_completed++;
      status_expected++;
      total_mac_beats += mac_beats_now;
      total_mac_ready_cycles += mac_ready_now;

      if (mac_ready_now > mac_beats_now || check_lone_short) begin
        bit long_subpdus;
        bit lone_short;
        int padding_at;
        int spans[$];
        int beat_enders[int];
        int unexplained;
        string gaps;
        string shorts;
        observed_subpdu_t list[$];
        model.parse(mac_bytes, list);
        long_subpdus = 1;
        padding_at = 0;
        foreach (list[i]) begin
          int end_at;
          end_at = (i + 1 < list.size()) ? list[i + 1].offset : -1;
          if (end_at < 0) begin
            end_at = list[i].offset + list[i].length + ((mac_bytes[list[i].offset] & 8'h40) ? 3 : 2);
            padding_at = end_at;
          end
          spans.push_back(end_at - list[i].offset);
          if (end_at - list[i].offset < 16)
            long_subpdus = 0;
        end
        gaps = "";
        foreach (mac_gaps[i]) begin
          if (i > 0)
            gaps = {gaps, ", "};
          gaps = {gaps, $sformatf("%0d", mac_gaps[i])};
        end
        if (mac_ready_now > mac_beats_now && long_subpdus) begin
          bubble_pdus++;
          if (check_bubbles)
            fail($sformatf("MAC PDU of %0d bytes with %0d subPDUs of 16 bytes or more and %0d bytes of padding took %0d ready cycles for %0d beats (ready without a beat after beat %s)%s",
                           size, list.size(), size - padding_at, mac_ready_now, mac_beats_now, gaps, bubble_note));
          show_trace(0);
        end

        // Short subPDUs each alone between two of 16 bytes or more. One that
        // starts inside a beat and ends with it takes a second cycle, for the
        // set-up of the command after it, so one ready cycle without a beat
        // is allowed right behind that beat.
        lone_short = !long_subpdus;
        shorts = "";
        foreach (spans[i])
          if (spans[i] < 16) begin
            int byte_in_beat;
            byte_in_beat = list[i].offset % 16;
            if (i == 0 || i == spans.size() - 1 || spans[i - 1] < 16 || spans[i + 1] < 16)
              lone_short = 0;
            if (byte_in_beat != 0 && byte_in_beat + spans[i] == 16)
              beat_enders[list[i].offset / 16 + 1]++;
            shorts = {shorts, (shorts == "") ? "" : ", ",
                      $sformatf("%0d bytes at byte %0d of beat %0d", spans[i], byte_in_beat, list[i].offset / 16)};
          end
        if (lone_short && check_bubbles && check_lone_short) begin
          foreach (spans[i])
            if (spans[i] < 16)
              lone_short_seen[{list[i].si >= 2, 4'(spans[i]), 4'(list[i].offset % 16)}]++;
          unexplained = 0;
          foreach (mac_gaps[i])
            if (beat_enders.exists(mac_gaps[i]) && beat_enders[mac_gaps[i]] > 0) begin
              beat_enders[mac_gaps[i]]--;
              beat_end_bubbles++;
            end else begin
              unexplained++;
            end
          if (unexplained > 0)
            fail($sformatf("MAC PDU of %0d bytes with %0d subPDUs, the short ones each between two of 16 bytes or more (%s), took %0d ready cycles for %0d beats (ready without a beat after beat %s)%s",
                           size, list.size(), shorts, mac_ready_now, mac_beats_now, gaps, bubble_note));
        end
      end
    endfunction

    // Bubbles of one MAC PDU against the throughput rules of the interface
    // specification. A bubble after beat k holds back beat k. A short
    // subPDU that is first, last or next to another short one may leave a
    // bubble from its own beat on. Lone short subPDUs leave none, but only
    // behind a first subPDU of 160 bytes or more with at most seven of them,
    // and one that starts inside a beat and ends with it is followed by one
    // bubble right after that beat.
    function void scratch_classify(grant_record_t g);
      observed_subpdu_t list[$];
      int spans[$];
      int rounds[$];
      int channels[$];
      int beat_enders[int];
      int first_loose;
      int first_lone;
      int lone_count;
      int disallowed;
      bit ahead;
      string layout;

      scratch_pdus++;
      if (mac_gaps.size() == 0)
        return;
      scratch_bubble_pdus++;
      model.parse(mac_bytes, list);
      foreach (list[i]) begin
        int end_at;
        string kind;
        int offset;
        int round;
        int channel;
        end_at = (i + 1 < list.size()) ? list[i + 1].offset
                 : list[i].offset + list[i].length + ((mac_bytes[list[i].offset] & 8'h40) ? 3 : 2);
        spans.push_back(end_at - list[i].offset);
        round = -1;
        channel = -1;
        if (i < model.trace.size())
          void'($sscanf(model.trace[i], "%s at %d round %d channel %d", kind, offset, round, channel));
        rounds.push_back(round);
        channels.push_back(channel);
      end

      first_loose = -1;
      first_lone = -1;
      lone_count = 0;
      foreach (spans[i])
        if (spans[i] < 16) begin
          int beat;
          int byte_in_beat;
          beat = list[i].offset / 16;
          byte_in_beat = list[i].offset % 16;
          if (i == 0 || i == spans.size() - 1 || spans[i - 1] < 16 || spans[i + 1] < 16) begin
            if (first_loose < 0)
              first_loose = beat;
          end else begin
            lone_count++;
            if (first_lone < 0)
              first_lone = beat;
            if (byte_in_beat != 0 && byte_in_beat + spans[i] == 16)
              beat_enders[beat + 1]++;
          end
        end
      ahead = spans.size() > 0 && spans[0] >= 160 && lone_count <= 7;

      layout = "";
      foreach (spans[i])
        layout = {layout, (i == 0) ? "" : ",",
                  $sformatf("%0d:%0d:r%0d%s", channels[i], spans[i], rounds[i], (list[i].si >= 2) ? "s" : "")};

      disallowed = 0;
      foreach (mac_gaps[n]) begin
        int beat;
        int holder;
        string reason;
        beat = mac_gaps[n];
        if (!scratch_strict.exists("beat_end") && beat_enders.exists(beat) && beat_enders[beat] > 0) begin
          beat_enders[beat]--;
          reason = "beat_end";
        end else if (!scratch_strict.exists("short_not_lone") && first_loose >= 0 && beat >= first_loose)
          reason = "short_not_lone";
        else if (!scratch_strict.exists("lone_not_ahead") && !ahead && first_lone >= 0 && beat >= first_lone)
          reason = "lone_not_ahead";
        else
          reason = "none";
        scratch_bubbles++;

        // The subPDU that holds the first byte of the beat held back
        holder = -1;
        foreach (list[i])
          if (list[i].offset <= 16 * beat)
            holder = i;
        if (reason == "none") begin
          disallowed++;
          scratch_disallowed++;
          $display("SCRATCH bubble cycle %0d pdu %0d grant %0d beat %0d of %0d disallowed channel %0d subpdu %0d round %0d layout %s",
                   mac_gap_cycles[n], scratch_pdus, g.bytes, beat, mac_beats_now,
                   (holder >= 0) ? channels[holder] : -1, holder, (holder >= 0) ? rounds[holder] : -1, layout);
        end else begin
          if (!scratch_allowed.exists(reason))
            scratch_allowed[reason] = 0;
          scratch_allowed[reason]++;
          if (verbose)
            $display("SCRATCH bubble cycle %0d pdu %0d grant %0d beat %0d of %0d allowed %s layout %s",
                     mac_gap_cycles[n], scratch_pdus, g.bytes, beat, mac_beats_now, reason, layout);
        end
      end
      if (disallowed > 0)
        scratch_disallowed_pdus++;
    endfunction

    function void compare_mac(grant_record_t g, octets_t expected);
      int limit;
      limit = (expected.size() < mac_bytes.size()) ? expected.size() : mac_bytes.size();
      for (int i = 0; i < limit; i++)
        if (mac_bytes[i] != expected[i]) begin
          fail($sformatf("MAC PDU of %0d bytes (grant after cycle %0d): byte %0d is %02h, expected %02h",
                         g.bytes, g.g0_cycle, i, mac_bytes[i], expected[i]));
          show_trace(i);
          return;
        end
      if (expected.size() != mac_bytes.size()) begin
        fail($sformatf("MAC PDU has %0d bytes, the model %0d", mac_bytes.size(), expected.size()));
        show_trace(-1);
      end
    endfunction

    function void show_trace(int offset);
      int first_byte;
      mac_mismatches++;
      if (mac_mismatches > 3)
        return;
      first_byte = (offset > 8) ? offset - 8 : 0;
      $display("  observed from byte %0d:", first_byte);
      for (int i = first_byte; i < first_byte + 24 && i < mac_bytes.size(); i++)
        $write(" %02h", mac_bytes[i]);
      $display("");
      $display("  model decisions:");
      foreach (model.trace[i])
        if (i < 40)
          $display("    %s", model.trace[i]);
    endfunction

    function void grant_lost(grant_record_t g);
      if (g.may_drop_full && !g.may_drop_reset) begin
        if (fifo_room_check)
          judge_fifo_loss(g);
        gdrop_counted++;
      end
    endfunction

    // A grant may be lost only when the four entries of the grant FIFO hold
    // grants and at most one count. Seen from the ports, an earlier grant can
    // still be in the FIFO until the first beat of its MAC PDU, and a count
    // until status shows it, each for FIFO_VIEW_CYCLES more. All grants before
    // this one are settled by now, and gdrop_counted holds their losses.
    function void judge_fifo_loss(grant_record_t g);
      int ahead;
      int shown;
      bit count_left;
      ahead = 0;
      foreach (grant_starts[i])
        if (grant_starts[i].edge_number < g.edge_number && grant_starts[i].first_beat_cycle + FIFO_VIEW_CYCLES > g.g0_cycle)
          ahead++;
      shown = 0;
      foreach (drop_reports[i])
        if (drop_reports[i].cycle + FIFO_VIEW_CYCLES <= g.g0_cycle)
          shown = drop_reports[i].value;
      count_left = ((gdrop_counted - shown) & 16'hffff) != 0;
      fifo_losses_judged++;
      if (verbose)
        $display("grant of %0d bytes at %0.3f us lost with at most %0d grants ahead, %0d losses before it, %0d shown in status",
                 g.bytes, g.edge_time / 1000.0, ahead, gdrop_counted, shown);
      if (ahead == 3)
        fifo_losses_three++;
      if (ahead < 3 || (ahead == 3 && !count_left))
        fail($sformatf("the grant of %0d bytes at %0.3f us was lost to a full grant FIFO, yet at most %0d of its entries held grants%s; only four grants, or three grants and one count, fill it",
                       g.bytes, g.edge_time / 1000.0, ahead, (ahead == 3) ? " and none a count" : ""));
    endfunction

    // A status beat may have been sampled when it entered the output stage,
    // that is after the last cycle in which the output was free
    function void status_beat(longint earliest);
      int beats;
      last_status_cycle = cycle;
      if (mac_active)
        fail("status beat inside a MAC PDU");
      if (!status_active) begin
        if (!pdu_first)
          fail("status beat without pdu_first after the previous packet ended");
        status_active = 1;
        status_index = 0;
        status_buffer.delete();
      end else if (pdu_first) begin
        fail("pdu_first inside a status packet");
      end
      if ($isunknown(pdu_data))
        fail($sformatf("status beat %0d has unknown bits", status_index));
      beats = num_channels / 2 + 2;
      if (channels_known) begin
        if (pdu_last != (status_index == beats - 1))
          fail($sformatf("pdu_last is %0b on status beat %0d of %0d", pdu_last, status_index, beats));
        check_status_beat(status_index, pdu_data, earliest);
      end else begin
        status_buffer.push_back(pdu_data);
      end
      status_index++;
      if (pdu_last || (channels_known && status_index == beats)) begin
        if (!channels_known)
          learn_channels();
        status_active = 0;
        status_seen++;
        seq_expected = (seq_expected + 1) & 16'hffff;
      end
    endfunction

    // The first status packet tells NUM_CHANNELS by its length
    function void learn_channels();
      int beats;
      beats = status_buffer.size();
      num_channels = 2 * (beats - 2);
      if (num_channels < 24 || num_channels > 32) begin
        fail($sformatf("the first status packet has %0d beats, so NUM_CHANNELS would be %0d", beats, num_channels));
        num_channels = 32;
      end
      model.num_channels = num_channels;
      channels_known = 1;
      $display("status packets have %0d beats: NUM_CHANNELS is %0d", beats, num_channels);
      foreach (status_buffer[i])
        check_status_beat(i, status_buffer[i], cycle);
    endfunction

    function void check_status_beat(int index, logic [127:0] data, longint earliest);
      if (index == 1) begin
        int value;
        longint span;
        longint unsure;
        logic [95:0] spare;
        value = int'(data[15:0]);
        unsure = 0;
        foreach (pending_grants[i])
          if (pending_grants[i].may_drop_full)
            unsure++;
        span = gdrop_counted + unsure - gdrop_low;
        if (((value - gdrop_low) & 16'hffff) > span)
          fail($sformatf("status grant drops are %0d, expected %0d to %0d", value, gdrop_low, gdrop_counted + unsure));
        if (((value - gdrop_last_seen) & 16'hffff) > 16'h7fff)
          fail($sformatf("status grant drops went back from %0d to %0d", gdrop_last_seen, value));
        gdrop_last_seen = value;
        if (fifo_room_check)
          drop_reports.push_back('{cycle, value});
        if (int'(data[31:16]) != seq_expected)
          fail($sformatf("status sequence number is %0d, expected %0d", data[31:16], seq_expected));
        spare = data[127:32];
        if (UNDERRUN_FLAG) begin
          check_underrun_flag(data[32]);
          spare[0] = 1'b0;
        end
        if (spare != 0)
          fail($sformatf("status beat 1 spare bits are %h", spare));
      end else begin
        status_field_t fields[$];
        longint in_flight;
        in_flight = 0;
        foreach (pending_grants[i])
          in_flight += pending_grants[i].bytes;
        model.status_fields(index, earliest, cycle, pending_grants.size() > 0, in_flight, fields);
        if (verbose && index == 0) begin
          $write("status beat 0 at cycle %0d:", cycle);
          foreach (fields[i])
            $write(" %0d [%0d %0d]", data[16 * i +: 16], fields[i].low, fields[i].high);
          $display("");
        end
        foreach (fields[i]) begin
          string problem;
          problem = ulpa_model::check_field(fields[i], data);
          if (problem != "")
            fail($sformatf("status beat %0d: %s", index, problem));
        end
        if (index >= 2)
          for (int half = 0; half < 2; half++) begin
            int c;
            c = 2 * (index - 2) + half;
            if (int'(data[64 * half +: 16]) != status_lines[c] || int'(data[64 * half + 16 +: 16]) != status_descs[c])
              credit_read_cycle[c] = cycle;
            if (c == credit_channel) begin
              int drops;
              drops = int'(data[64 * half + 32 +: 12]);
              if (drops != credit_drops_seen) begin
                credit_drops += (drops - credit_drops_seen) & 12'hfff;
                fail($sformatf("channel %0d dropped %0d SDUs sent within the credit bound of the status packets, %s, after %0d tight SDUs (%0d straight after the SDU before)",
                               c, (drops - credit_drops_seen) & 12'hfff, credit_note, tight_hits, tight_chained));
              end
              credit_drops_seen = drops;
            end
            status_lines[c] = int'(data[64 * half +: 16]);
            status_descs[c] = int'(data[64 * half + 16 +: 16]);
            model.note_credits(c, status_lines[c], status_descs[c]);
            if (c == watch_channel && watch_hold > 0)
              ready_hold_until = cycle + watch_hold;
          end
      end
    endfunction

    // Beat 1 shows every underrun since the last beat 1 was sampled. A grant
    // still in flight may have started before that sample or after it.
    function void check_underrun_flag(bit value);
      bit required;
      bit allowed;
      longint since;
      required = 0;
      allowed = pending_grants.size() > 0 || underruns.size() > 0;
      since = -1;
      foreach (underruns[i])
        if (underruns[i].verdict == UNDERRUN && !underruns[i].shown && !required) begin
          required = 1;
          since = underruns[i].g0_cycle;
        end
      if (verbose)
        $display("status underrun flag %0b at cycle %0d: %0d underruns since the last packet, %0d grants in flight",
                 value, cycle, underruns.size(), pending_grants.size());
      if (required && !value)
        fail($sformatf("status underrun flag is 0 after the underrun of the grant sampled after cycle %0d", since));
      if (value && !allowed)
        fail("status underrun flag is 1 with no grant since the last status packet whose first channel with credit was empty");
      underruns.delete();
      flag_values.push_back(value);
      if (value)
        foreach (pending_grants[i])
          pending_grants[i].flag_shown = 1;
    endfunction

    function void grant_edge();
      bit in_reset;
      bit pin_low;
      grant_record_t g;
      grant_edges++;
      grant_period = $realtime - grant_edge_time;
      grant_edge_time = $realtime;
      in_reset = grant_sync2;
      pin_low = !rst_grant_n;
      grant_sync2 = grant_sync1;
      grant_sync1 = pin_low;
      if (test_mode === 1'b1)
        in_reset = pin_low;
      if (in_reset && !grant_resetting) begin
        grant_resetting = 1;
        foreach (pending_grants[i])
          if (!(i == 0 && mac_active))
            pending_grants[i].may_drop_reset = 1;

        // The bench held the trimmer in the oldest grant, so the rest wait in the FIFO
        if (fifo_loss_certain)
          while (pending_grants.size() > 1) begin
            grants_lost_in_reset++;
            void'(pending_grants.pop_back());
          end
      end
      if (!in_reset && grant_resetting) begin
        grant_resetting = 0;
        grant_reset_end_edge = grant_edges;
      end

      if (!grant_presenting || grant_edges < 4)
        return;
      if (grant_current.bytes == 0)
        return;
      if (in_reset) begin
        grants_lost_in_reset++;
        return;
      end
      g.bytes = grant_current.bytes;
      g.g0_cycle = cycle;
      g.phase = ($realtime - core_half) / (2.0 * core_half);
      g.phase = g.phase - $floor(g.phase);
      g.measure = grant_current.measure;
      g.behind_status = status_active;
      g.may_drop_full = grant_current.may_drop;
      g.flag_shown = 0;
      g.edge_number = grant_edges;
      g.edge_time = $realtime;
      g.may_drop_reset = pin_low || core_resetting || core_sync1 || core_sync2
                         || (cycle < core_reset_end_cycle + 20);
      pending_grants.push_back(g);
      idle_ready_cycles = 0;
    endfunction

    function void drive_sdu();
      if ($realtime == 0)
        return;
      if (sdu_withdraw) begin
        sdu_presenting = 0;
        sdu_withdraw = 0;
      end else if (!sdu_presenting || sdu_taken) begin
        sdu_presenting = 0;
        if (sdu_queue.size() > 0 && drivers.chance(sdu_valid_percent)) begin
          sdu_current = sdu_queue.pop_front();
          sdu_presenting = 1;
        end
      end
      sdu_taken = 0;
      sdu_valid_d = sdu_presenting;
      if (sdu_presenting) begin
        sdu_data_d = sdu_current.data;
        sdu_first_d = sdu_current.first;
        sdu_last_d = sdu_current.last;
        sdu_empty_d = sdu_current.empty;
        sdu_kind_d = sdu_current.kind;
        sdu_channel_d = sdu_current.channel;
        sdu_length_d = sdu_current.length;
        sdu_pdcp_sn_d = sdu_current.pdcp_sn;
      end else begin
        logic [127:0] noise;
        noise = drivers.next128();
        sdu_data_d = drivers.next128();
        sdu_first_d = noise[0];
        sdu_last_d = noise[1];
        sdu_empty_d = noise[5:2];
        sdu_kind_d = noise[6];
        sdu_channel_d = noise[11:7];
        sdu_length_d = noise[25:12];
        sdu_pdcp_sn_d = noise[43:26];
      end
    endfunction

    function void drive_ks();
      if ($realtime == 0)
        return;
      if (ks_pause && ks_presenting && !ks_taken) begin
        ks_queue.push_front(ks_current);
        ks_presenting = 0;
      end else if (!ks_presenting || ks_taken) begin
        ks_presenting = 0;
        if (!ks_pause && ks_queue.size() > 0 && drivers.chance(ks_valid_percent)) begin
          ks_current = ks_queue.pop_front();
          ks_presenting = 1;
        end
      end
      ks_taken = 0;
      ks_valid_d = ks_presenting;
      if (ks_presenting) begin
        ks_data_d = ks_current.data;
        ks_first_d = ks_current.first;
      end else begin
        logic [31:0] noise;
        noise = drivers.next32();
        ks_data_d = drivers.next128();
        ks_first_d = noise[0];
      end
    endfunction

    function void drive_pdu_ready();
      if ($realtime == 0)
        return;
      if (ready_alternate)
        pdu_ready_d = (cycle + ready_phase) % 2 == 1;
      else
        pdu_ready_d = (cycle >= ready_hold_until) && drivers.chance(pdu_ready_percent);
    endfunction

    function void drive_grant();
      if ($realtime == 0)
        return;
      grant_valid_d = 0;
      grant_bytes_d = 18'(grants.next32());
      grant_presenting = 0;
      if (grant_queue.size() == 0) begin
        grant_wait = -1;
        return;
      end
      if (grant_wait < 0)
        grant_wait = grant_queue[0].gap;
      if (grant_wait > 0) begin
        grant_wait--;
        return;
      end
      if (grant_queue[0].phase_bin >= 0) begin
        real phase;
        phase = ($realtime + grant_half - core_half) / (2.0 * core_half);
        phase = phase - $floor(phase);
        if (int'($floor(phase * 10.0)) != grant_queue[0].phase_bin)
          return;
      end
      grant_current = grant_queue.pop_front();
      grant_valid_d = 1;
      grant_bytes_d = 18'(grant_current.bytes);
      grant_presenting = 1;
      grant_wait = -1;
    endfunction

    // Stimulus

    // Test steps resume just after an edge, once the monitors have seen it
    task tick(int count = 1);
      repeat (count) @(posedge clk_core);
      #(0.1);
    endtask

    task grant_tick(int count = 1);
      repeat (count) @(posedge clk_grant);
      #(0.1);
    endtask

    function void send_config(int channel, logic [127:0] word);
      sdu_beat_t b;
      b.data = word;
      b.first = 1;
      b.last = 1;
      b.empty = 0;
      b.kind = 1;
      b.channel = 5'(channel);
      b.length = 14'(random32());
      b.pdcp_sn = 18'(random32());
      b.id = -1;
      b.beat = 0;
      sdu_queue.push_back(b);
    endfunction

    function void request_status();
      send_config(0, status_request_word());
    endfunction

    function int plan_lines(int channel, int length);
      if (channel >= CHANNEL_SLOTS)
        return 0;
      return lines_for(pdu_length(length, plans[channel].pdcp_sn18, plans[channel].rlc_sn18));
    endfunction

    function int send_sdu(int channel, int length, int pdcp_sn = -1);
      sdu_record r;
      int beats;
      r = new();
      r.id = next_sdu_id++;
      r.channel = channel;
      r.length = length;
      r.pdcp_sn = (pdcp_sn < 0) ? int'(random32() & 18'h3ffff) : pdcp_sn;
      r.lines = plan_lines(channel, length);
      r.admitted = 0;
      beats = (length == 0) ? 1 : beats_for(length);
      for (int b = 0; b < beats; b++) begin
        sdu_beat_t s;
        ks_beat_t k;
        logic [127:0] word;
        logic [127:0] key;
        logic [127:0] noise;
        word = random128();
        key = random128();
        noise = random128();
        for (int i = 0; i < 16; i++)
          if (16 * b + i < length) begin
            r.data.push_back(word[8 * i +: 8]);
            r.keystream.push_back(key[8 * i +: 8]);
          end
        s.data = word;
        s.first = (b == 0);
        s.last = (b == beats - 1);
        s.empty = s.last ? 4'((16 * beats - length) & 15) : noise[3:0];
        s.kind = s.first ? 1'b0 : noise[4];
        s.channel = s.first ? 5'(channel) : noise[9:5];
        s.length = s.first ? 14'(length) : noise[23:10];
        s.pdcp_sn = s.first ? 18'(r.pdcp_sn) : noise[41:24];
        s.id = r.id;
        s.beat = b;
        sdu_queue.push_back(s);
        k.data = key;
        k.first = (b == 0);
        k.id = r.id;
        k.beat = b;
        ks_queue.push_back(k);
      end
      pending_lines[channel] += r.lines;
      pending_descs[channel] += 1;
      lines_sent[channel] += r.lines;
      descs_sent[channel] += 1;
      sdu_records[r.id] = r;
      return r.id;
    endfunction

    // Room that the model knows of, less what is already on its way
    function bit fits(int channel, int length);
      ulpa_channel c;
      c = model.channel[channel];
      return c.enable && plan_lines(channel, length) <= c.free_lines() - pending_lines[channel]
             && c.free_descs() - pending_descs[channel] >= 1;
    endfunction

    // Room by the credit rule, from the last status packet alone
    function longint credit_lines(int channel);
      return 8 * plans[channel].ring_units - ((lines_sent[channel] - status_lines[channel]) & 16'hffff);
    endfunction

    function longint credit_descs(int channel);
      return 8 * plans[channel].desc_units - ((descs_sent[channel] - status_descs[channel]) & 16'hffff);
    endfunction

    function bit credit_fits(int channel, int length);
      return plan_lines(channel, length) <= credit_lines(channel) && credit_descs(channel) >= 1;
    endfunction

    function void push_grant(int bytes, int gap = 0, int phase_bin = -1,
                                       bit measure = 0, bit may_drop = 0);
      grant_request_t g;
      g.bytes = bytes;
      g.gap = gap;
      g.phase_bin = phase_bin;
      g.measure = measure;
      g.may_drop = may_drop;
      grant_queue.push_back(g);
    endfunction

    function bit idle();
      return sdu_queue.size() == 0 && !sdu_presenting && ks_queue.size() == 0 && !ks_presenting
             && grant_queue.size() == 0 && !grant_presenting && pending_grants.size() == 0
             && !mac_active && !status_active;
    endfunction

    // Streams, grants and MAC PDUs first, then the status packets owed
    task wait_idle(string label, int limit = 20000);
      int waited;
      waited = 0;
      while (!idle()) begin
        tick();
        waited++;
        if (waited >= limit) begin
          // A stuck block would only burn the time of every later step
          fail($sformatf("%s: still busy after %0d cycles (SDU beats %0d, keystream beats %0d, grants %0d+%0d)",
                         label, limit, sdu_queue.size(), ks_queue.size(), grant_queue.size(),
                         pending_grants.size()));
          $display("BENCH FAIL: %0d errors", errors);
          $finish;
        end
      end
      waited = 0;
      while (status_seen < status_expected || !idle()) begin
        tick();
        waited++;
        if (last_status_cycle + STATUS_WAIT_CYCLES < cycle && waited >= STATUS_WAIT_CYCLES && idle()) begin
          fail($sformatf("%s: %0d status packets after %0d grants and requests",
                         label, status_seen, status_expected));
          status_expected = status_seen;
          return;
        end
      end
    endtask

    // Loops that wait for the block count their cycles here
    function void count_wait(string label, inout int waited);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: gave up after %0d cycles", label, waited));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    endfunction

    task wait_sdu_queue();
      while (sdu_queue.size() > 0 || sdu_presenting)
        tick();
    endtask

    // With everything stored, published and reported, the status packet is exact
    task checkpoint(string label);
      if (verbose)
        $display("checkpoint at cycle %0d: %s", cycle, label);
      wait_idle(label);
      tick(int'(PUBLISH_MARGIN) + 4);
      gdrop_low = gdrop_counted;
      request_status();
      wait_idle(label);
      if (status_seen != status_expected) begin
        fail($sformatf("%s: %0d status packets, expected %0d", label, status_seen, status_expected));
        status_expected = status_seen;
      end
    endtask

    // Every channel drained, then a core reset, so that a second scenario
    // starts from the state of a fresh run. Without the reset, state that
    // the first scenario left in the block (which channel the run-ahead
    // table engine last served, for one) would steer the second.
    task retire_channels();
      push_grant(20000);
      wait_idle("retire drain");
      checkpoint("channels drained");
      core_reset_pulse(16);
      tick(4);
      foreach (plans[c])
        plans[c] = '{default: 0};
    endtask

    task run_follower(string follower);
      retire_channels();
      case (follower)
        "short_between": run_short_between();
        "table_refill":  run_table_refill();
        "settings_packet_kept_latency": run_settings_packet_any_latency(1);
        "settings_packet_any_latency": run_settings_packet_any_latency(0);
        "settings_staged_kept_latency": run_settings_staged_latency(1);
        "enable_flip_staged": run_enable_flip_staged();
        default:         fail($sformatf("unknown follower %s", follower));
      endcase
    endtask

    task finish_run();
      string follower;

      // A second and a third scenario, named by +then= and +then2=
      if ($value$plusargs("then=%s", follower))
        run_follower(follower);
      if ($value$plusargs("then2=%s", follower))
        run_follower(follower);

      checkpoint("end of run");
      $display("run %s: %0d grants, %0d status packets, %0d SDUs, %0d core cycles",
               test_name, grants_completed, status_seen, next_sdu_id, cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    // Channel set-up

    function int take_lcid();
      if (lcid_pool.size() == 0)
        for (int i = 1; i < 63; i++)
          lcid_pool.push_back(i);
      for (int i = lcid_pool.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = pick(0, i);
        swap = lcid_pool[i];
        lcid_pool[i] = lcid_pool[j];
        lcid_pool[j] = swap;
      end
      return lcid_pool.pop_front();
    endfunction

    function plan_t basic_plan(int channel, int ring_units, int desc_units);
      plan_t p;
      p.channel = channel;
      p.lcid = take_lcid();
      p.level = pick(0, 7);
      p.lcg = pick(0, 7);
      p.pbr = pick(100, 3000);
      p.bucket = p.pbr * pick(1, 8);
      p.pdcp_sn18 = chance(50);
      p.rlc_sn18 = chance(50);
      p.ring_units = ring_units;
      p.desc_units = desc_units;
      p.sn_next = int'(random32() & sn_mask(p.rlc_sn18));
      p.poll_pdu = 0;
      p.poll_byte = 0;
      return p;
    endfunction

    function logic [127:0] plan_settings(plan_t p, bit enable);
      return settings_word(enable, p.pdcp_sn18, p.rlc_sn18, p.lcid, p.level, p.lcg, p.pbr,
                           p.bucket, p.poll_pdu, p.poll_byte);
    endfunction

    // Settings while disabled, geometry, then enable
    function void configure_channel(plan_t p);
      send_config(p.channel, plan_settings(p, 0));
      send_config(p.channel, geometry_word(ring_cursor, p.ring_units, desc_cursor, p.desc_units, p.sn_next));
      send_config(p.channel, plan_settings(p, 1));
      ring_cursor = (ring_cursor + p.ring_units) % 256;
      desc_cursor = (desc_cursor + p.desc_units) % 128;
      plans[p.channel] = p;
    endfunction

    function void channel_list(int count, output int list[$]);
      int all[$];
      for (int c = 0; c < num_channels; c++)
        all.push_back(c);
      for (int i = all.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = pick(0, i);
        swap = all[i];
        all[i] = all[j];
        all[j] = swap;
      end
      list.delete();
      for (int i = 0; i < count && i < all.size(); i++)
        list.push_back(all[i]);
    endfunction

    // Fill channels while there is room, up to `count` SDUs each
    task fill(int list[$], int count, int min_length, int max_length);
      foreach (list[i])
        for (int k = 0; k < count; k++) begin
          int length;
          length = pick(min_length, max_length);
          if (fits(list[i], length))
            void'(send_sdu(list[i], length));
        end
    endtask

    function int sdu_size(int min_length, int max_length);
      int roll;
      roll = pick(0, 99);
      if (roll < 50)
        return pick(min_length, min_length + (max_length - min_length) / 8);
      if (roll < 80)
        return pick(min_length, min_length + (max_length - min_length) / 2);
      return pick(min_length, max_length);
    endfunction

    // Background traffic

    task sdu_traffic(int list[$], int min_length, int max_length, longint stop_cycle, int depth);
      while (cycle < stop_cycle) begin
        if (sdu_queue.size() < depth) begin
          for (int attempt = 0; attempt < 4; attempt++) begin
            int c;
            int length;
            c = list[pick(0, list.size() - 1)];
            length = sdu_size(min_length, max_length);
            if (fits(c, length)) begin
              void'(send_sdu(c, length));
              break;
            end
          end
        end
        tick();
      end
    endtask

    task grant_traffic(int min_bytes, int max_bytes, longint stop_cycle, int max_pending, int max_gap);
      while (cycle < stop_cycle) begin
        if (pending_grants.size() + grant_queue.size() + int'(grant_presenting) < max_pending) begin
          int roll;
          int bytes;
          roll = grants.pick(0, 99);
          if (roll < 30)
            bytes = grants.pick(min_bytes, min_bytes + (max_bytes - min_bytes) / 16);
          else if (roll < 80)
            bytes = grants.pick(min_bytes, min_bytes + (max_bytes - min_bytes) / 3);
          else
            bytes = grants.pick(min_bytes, max_bytes);
          push_grant(bytes, grants.pick(0, max_gap));
        end
        grant_tick();
      end
    endtask

    task core_reset_pulse(int low_cycles);
      core_reset_hold = 1;
      @(negedge clk_core);
      #(core_half / 2.0 + 0.001);
      tick(low_cycles);
      core_reset_hold = 0;
      @(negedge clk_core);
      #(core_half / 2.0 + 0.001);
      ring_cursor = 0;
      desc_cursor = 0;
    endtask

    // Runs

    task run_workload();
      int list[$];
      int count;
      count = 16;
      channel_list(count, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 256 / count, 128 / count);
        p.poll_pdu = chance(50) ? 0 : pick(4, 40);
        p.poll_byte = chance(50) ? 0 : pick(5000, 60000);
        configure_channel(p);
      end
      wait_sdu_queue();
      sdu_valid_percent = 95;
      ks_valid_percent = 95;
      pdu_ready_percent = 92;
      for (int phase = 0; phase < 3; phase++) begin
        longint stop_cycle;
        stop_cycle = cycle + 600;
        sdu_traffic(list, 40, 1500, stop_cycle, 8);
        stop_cycle = cycle + 5000;
        fork
          sdu_traffic(list, 40, 1500, stop_cycle, 8);
          grant_traffic(20, 6000, stop_cycle, 3, 40);
        join
        checkpoint($sformatf("workload phase %0d", phase));
      end
      $display("FIGURE pdu_bytes_per_cycle %0.3f",
               (total_mac_ready_cycles > 0) ? 16.0 * total_mac_beats / total_mac_ready_cycles : 0.0);
      $display("workload: %0d MAC PDU beats in %0d ready cycles, %0d MAC PDUs with a bubble and no subPDU under 16 bytes",
               total_mac_beats, total_mac_ready_cycles, bubble_pdus);
    endtask

    task run_latency();
      int waited;
      int list[$];
      plan_t fast;
      plan_t wide;
      plan_t slow;
      int bins_hit;
      int held;
      int plain_before;
      channel_list(3, list);
      fast = basic_plan(list[0], 16, 8);
      fast.level = 0;
      fast.pdcp_sn18 = 0;
      fast.rlc_sn18 = 0;
      fast.pbr = 2000;
      fast.bucket = 20000;
      wide = basic_plan(list[1], 16, 8);
      wide.level = 1;
      wide.pdcp_sn18 = 1;
      wide.rlc_sn18 = 1;
      slow = basic_plan(list[2], 16, 8);
      slow.level = 2;
      configure_channel(fast);
      configure_channel(wide);
      configure_channel(slow);
      pdu_ready_percent = 100;
      wait_idle("latency set-up");

      for (int round = 0; round < 48; round++) begin
        int variant;
        int bytes;
        variant = round % 6;

        // Data for the next grant: short first PDUs, long ones, or none
        if (variant == 0 || variant == 3) begin
          repeat (pick(1, 3))
            if (fits(fast.channel, 12))
              void'(send_sdu(fast.channel, pick(1, 11)));
          if (fits(wide.channel, 200))
            void'(send_sdu(wide.channel, pick(20, 200)));
        end else if (variant != 5) begin
          if (fits(fast.channel, 700))
            void'(send_sdu(fast.channel, pick(16, 700)));
          if (fits(slow.channel, 300))
            void'(send_sdu(slow.channel, pick(40, 300)));
        end
        wait_idle("latency refill");
        tick(int'(PUBLISH_MARGIN) + 20);

        bytes = (variant == 5) ? pick(1, 40) : pick(8, 400);
        if (variant == 2 || variant == 4) begin
          // A status packet in progress when the grant comes
          longint seen;
          seen = status_seen;
          request_status();
          waited = 0;
          while (!status_active && status_seen == seen) begin
            tick();
            count_wait("status packet for the latency grant", waited);
          end
          tick(pick(0, 6));
          push_grant(bytes, 0, -1, 1);
        end else begin
          push_grant(bytes, 0, round % 10, 1);
        end
        wait_idle("latency grant");

        // Drain everything now and then, so that some grants find no data
        if (variant == 4)
          push_grant(20000);
      end
      wait_idle("latency end");

      bins_hit = 0;
      foreach (phase_bins[i])
        if (phase_bins[i] > 0)
          bins_hit++;
      $display("latency: %0d grants over %0d of 10 phase bins, largest %0d without and %0d behind a status packet",
               latency_count, bins_hit, latency_max_plain, latency_max_status);
      if (bins_hit < 10)
        fail($sformatf("grant phases covered only %0d of 10 bins of a core period", bins_hit));

      // A core reset while a grant is being trimmed, then grants on each of
      // the lowest channels
      held = fast.channel;
      plain_before = latency_max_plain;
      latency_max_plain = 0;
      for (int round = 0; round < 4; round++) begin
        plan_t p;
        fill('{held}, 10, 1, 40);
        wait_idle("latency reset fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        pdu_ready_percent = 0;
        push_grant(2000);
        while (grant_queue.size() > 0 || grant_presenting)
          tick();
        tick(10 + 5 * round);
        core_reset_pulse(4);
        pdu_ready_percent = 100;
        tick(30);
        p = basic_plan(round, 16, 8);
        p.level = 0;
        p.pbr = 2000;
        p.bucket = 20000;
        configure_channel(p);
        wait_sdu_queue();
        held = round;
        repeat (3) begin
          void'(send_sdu(held, pick(1, 300)));
          wait_idle("latency after reset refill");
          tick(int'(PUBLISH_MARGIN) + 20);
          push_grant(pick(8, 400), 0, -1, 1);
          wait_idle("latency after reset grant");
        end
      end
      $display("latency: largest %0d after a core reset during trimming", latency_max_plain);
      if (plain_before > latency_max_plain)
        latency_max_plain = plain_before;
      $display("FIGURE grant_latency_cycles %0d", latency_max);
    endtask

    // Reset of the core domain alone, three ways
    task run_core_reset();
      int waited;
      int list[$];
      int victim;
      int units;

      units = 256 / num_channels;
      for (int c = 0; c < num_channels; c++) begin
        plan_t p;
        p = basic_plan(c, units, 128 / num_channels);
        configure_channel(p);
      end
      wait_sdu_queue();
      channel_list(num_channels, list);
      fill(list, 3, 20, 160);
      checkpoint("every channel holding data");

      // First reset, mid-SDU and mid-MAC PDU. The fabric restarts with a
      // configuration beat in the first cycle and the keystream runs ahead.
      victim = list[0];
      while (!fits(victim, 900)) begin
        push_grant(2000);
        wait_idle("core reset room");
      end
      pdu_ready_percent = 60;
      push_grant(3000);
      void'(send_sdu(victim, 900));
      waited = 0;
      while (!mac_active || sdu_current.beat < 20) begin
        tick();
        count_wait("first core reset", waited);
      end
      core_reset_pulse(6);
      sdu_queue.delete();
      sdu_withdraw = 1;
      tick(2);
      send_config(victim, geometry_word(0, 8, 0, 4, 100));
      tick(2);
      if (first_access_cycle != core_reset_end_cycle)
        fail($sformatf("configuration beat offered in the first cycle after the core reset moved at cycle %0d, first cycle was %0d",
                       first_access_cycle, core_reset_end_cycle));
      plans[victim].ring_units = 8;
      plans[victim].desc_units = 4;
      plans[victim].sn_next = 100;
      send_config(victim, plan_settings(plans[victim], 1));
      ring_cursor = 8;
      desc_cursor = 4;
      pdu_ready_percent = 90;
      for (int i = 1; i < 6; i++) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        configure_channel(p);
      end
      void'(send_sdu(victim, 37));
      void'(send_sdu(victim, 100));
      for (int i = 1; i < 6; i++)
        void'(send_sdu(list[i], pick(30, 300)));
      checkpoint("after the first core reset");
      push_grant(400);
      push_grant(900);
      checkpoint("first core reset, data after it");

      // Second reset, the fabric goes on with the cut SDU while the keystream stalls
      fill(list[0:5], 2, 40, 200);
      wait_idle("second core reset fill");
      push_grant(2500);
      victim = list[1];
      void'(send_sdu(victim, 240));
      void'(send_sdu(list[2], 60));
      waited = 0;
      while (sdu_current.id != next_sdu_id - 2 || sdu_current.beat < 4) begin
        tick();
        count_wait("second core reset", waited);
      end
      ks_pause = 1;
      core_reset_pulse(4);
      tick(2);
      if (first_access_cycle != core_reset_end_cycle)
        fail($sformatf("discarded SDU beat offered in the first cycle after the core reset moved at cycle %0d, first cycle was %0d",
                       first_access_cycle, core_reset_end_cycle));
      for (int i = 0; i < 4; i++) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        configure_channel(p);
      end
      tick(30);
      ks_pause = 0;
      for (int i = 0; i < 4; i++)
        void'(send_sdu(list[i], pick(1, 400)));
      checkpoint("after the second core reset");
      push_grant(700);
      checkpoint("second core reset, data after it");

      // Third reset, with a status packet waiting and a MAC PDU cut short,
      // then a status request in the first cycle
      fill(list[0:3], 3, 100, 300);
      wait_idle("third core reset fill");
      pdu_ready_percent = 0;
      push_grant(1500);
      request_status();
      tick(60);
      pdu_ready_percent = 50;
      waited = 0;
      while (!mac_active) begin
        tick();
        count_wait("MAC PDU start", waited);
      end
      tick(5);
      core_reset_pulse(3);
      tick(2);
      request_status();
      tick(4);
      if (first_access_cycle != core_reset_end_cycle)
        fail($sformatf("status request offered in the first cycle after the core reset moved at cycle %0d, first cycle was %0d",
                       first_access_cycle, core_reset_end_cycle));
      pdu_ready_percent = 100;
      wait_idle("status after the third core reset");

      // Channels are disabled now, so an SDU is dropped and counted
      plans[list[0]].pdcp_sn18 = 0;
      plans[list[0]].rlc_sn18 = 0;
      void'(send_sdu(list[0], 50));
      configure_channel(basic_plan(list[1], 16, 8));
      void'(send_sdu(list[1], 80));
      wait_idle("third core reset set-up");
      tick(int'(PUBLISH_MARGIN) + 4);
      push_grant(200);
      checkpoint("third core reset");

      // Resets in the middle of a grant being trimmed, each followed by grants
      // on fresh channels that the model checks exactly
      for (int round = 0; round < 4; round++) begin
        core_reset_pulse(4);
        pdu_ready_percent = 100;
        tick(20);
        for (int i = 0; i < 6; i++)
          configure_channel(basic_plan(list[i], 16, 8));
        wait_sdu_queue();
        fill(list[0:5], 10, 1, 50);
        wait_idle("trimming reset fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        pdu_ready_percent = (round % 2 == 0) ? 0 : 40;
        push_grant(pick(1500, 3000));
        while (grant_queue.size() > 0 || grant_presenting)
          tick();
        tick(12 + 9 * round);
        core_reset_pulse(3 + round);
        pdu_ready_percent = 100;
        tick(20);
        for (int i = 0; i < 6; i++) begin
          plan_t p;
          p = basic_plan(list[i], 16, 8);
          if (i == round) begin
            p.level = 0;
            p.pbr = 60000;
            p.bucket = 600000;
          end else begin
            p.level = pick(1, 15);
          end
          configure_channel(p);
        end
        wait_sdu_queue();
        tick(30);
        if (round % 2 == 0) begin
          push_grant(pick(5, 100));
          wait_idle("empty grant after a trimming reset");
        end
        fill(list[round:round], 10, 1, 40);
        fill(list[0:5], 2, 1, 300);
        wait_idle("after a trimming reset fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        push_grant(pick(1200, 2000));
        repeat (2)
          push_grant(pick(30, 1200));
        checkpoint("after a reset during trimming");
      end
    endtask

    // Reset of the grant domain alone
    task run_grant_reset();
      int waited;
      int list[$];
      longint drops_before;
      longint base;
      channel_list(6, list);
      foreach (list[i])
        configure_channel(basic_plan(list[i], 32, 16));
      wait_sdu_queue();
      fill(list, 8, 40, 400);
      wait_idle("grant reset fill");

      // A burst into a stalled output fills the FIFO
      base = grants_surviving;
      pdu_ready_percent = 0;
      for (int i = 0; i < 14; i++)
        push_grant(300 + 37 * i, 0, -1, 0, 1);
      tick(150);
      pdu_ready_percent = 100;
      wait_idle("burst");
      checkpoint("burst into a full FIFO");
      $display("grant reset: %0d of 14 grants of the burst lost to a full FIFO", gdrop_counted);
      if (gdrop_counted < 1)
        fail("no grant of the burst found the FIFO full");
      if (grants_surviving - base < 4)
        fail($sformatf("only %0d grants of the burst survived a four-entry FIFO", grants_surviving - base));
      drops_before = gdrop_counted;

      // Reset with a MAC PDU in flight and grants queued behind it
      fill(list, 6, 40, 400);
      wait_idle("grant reset refill");
      pdu_ready_percent = 70;
      push_grant(4000);
      waited = 0;
      while (!mac_active) begin
        tick();
        count_wait("MAC PDU start", waited);
      end
      push_grant(555, 1);
      push_grant(666, 1);
      while (grant_queue.size() > 0 || grant_presenting)
        tick();
      grant_reset_hold = 1;
      @(negedge clk_grant);
      #(grant_half / 2.0 + 0.001);
      grant_tick(3);
      push_grant(777);
      push_grant(888, 2);
      grant_tick(8);
      grant_reset_hold = 0;
      @(negedge clk_grant);
      #(grant_half / 2.0 + 0.001);
      grant_tick(2);
      push_grant(999);
      grant_tick(2);
      if (grant_reset_end_edge == 0 || pending_grants.size() == 0 || pending_grants[$].bytes != 999)
        fail("the grant in the first clk_grant cycle after the grant reset was not taken");
      fork
        sdu_traffic(list, 40, 400, cycle + 3000, 6);
        grant_traffic(40, 2000, cycle + 3000, 3, 30);
      join
      checkpoint("after the grant reset");
      if (gdrop_counted != drops_before)
        fail("grant drops counted across the grant reset changed");

      // Reset with the trimmer held in a grant of many short PDUs by a stalled
      // encoder: the grants behind it wait in the FIFO and are lost, as are
      // the grants presented during the reset
      for (int round = 0; round < 2; round++) begin
        fill(list, 10, 10, 70);
        wait_idle("grant reset short fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        pdu_ready_percent = 0;
        push_grant(4000);
        while (grant_queue.size() > 0 || grant_presenting)
          tick();
        tick(60);
        push_grant(410 + round, 1);
        push_grant(520 + round, 1);
        while (grant_queue.size() > 0 || grant_presenting)
          tick();
        grant_tick(6);
        fifo_loss_certain = 1;
        grant_reset_hold = 1;
        @(negedge clk_grant);
        #(grant_half / 2.0 + 0.001);
        grant_tick(4);
        push_grant(630 + round);
        push_grant(740 + round, 3);
        grant_tick(14);
        grant_reset_hold = 0;
        @(negedge clk_grant);
        #(grant_half / 2.0 + 0.001);
        grant_tick(3);
        fifo_loss_certain = 0;
        if (pending_grants.size() != 1 || pending_grants[0].bytes != 4000)
          fail("bench fault: the grants behind the held grant were not all in the FIFO at the grant reset");
        push_grant(850 + round);
        grant_tick(4);
        pdu_ready_percent = 100;
        checkpoint("grants in the FIFO at a grant reset");
      end

      // A second burst adds to the count that status already showed
      fill(list, 6, 40, 400);
      wait_idle("second burst fill");
      pdu_ready_percent = 0;
      for (int i = 0; i < 12; i++)
        push_grant(320 + 41 * i, 0, -1, 0, 1);
      tick(150);
      pdu_ready_percent = 100;
      checkpoint("second burst");
      if (gdrop_counted == drops_before)
        fail("no grant of the second burst found the FIFO full");

      // Test mode with scan idle and every channel empty: the grant-domain
      // reset follows its pin, so a grant on the first edge with the pin low
      // is lost and one on the first edge after it rises is taken
      for (int round = 0; round < 8; round++) begin
        bit left;
        left = 0;
        foreach (list[i])
          if (model.channel[list[i]].pdus.size() > 0)
            left = 1;
        if (!left)
          break;
        push_grant(20000);
        wait_idle("test mode drain");
      end
      test_mode_d = 1;
      tick(4);
      for (int round = 0; round < 2; round++) begin
        grant_reset_hold = 1;
        @(negedge clk_grant);
        #(grant_half / 2.0 + 0.001);
        push_grant(33 + round);
        grant_tick(18);
        grant_reset_hold = 0;
        @(negedge clk_grant);
        #(grant_half / 2.0 + 0.001);
        push_grant(44 + round);
        grant_tick(4);
        checkpoint("grant reset in test mode");
      end
      test_mode_d = 0;
      tick(4);
    endtask

    task run_overflow();
      int list[$];
      plan_t tight_lines;
      plan_t tight_descs;
      plan_t open_plan;
      plan_t off_plan;
      longint drops_before;
      channel_list(4, list);
      tight_lines = basic_plan(list[0], 1, 8);
      tight_lines.pdcp_sn18 = 0;
      tight_lines.rlc_sn18 = 0;
      tight_descs = basic_plan(list[1], 16, 1);
      open_plan = basic_plan(list[2], 80, 16);
      off_plan = basic_plan(list[3], 8, 4);
      configure_channel(tight_lines);
      configure_channel(tight_descs);
      configure_channel(open_plan);
      send_config(off_plan.channel, plan_settings(off_plan, 0));
      send_config(off_plan.channel, geometry_word(ring_cursor, 8, desc_cursor, 4, 0));
      plans[off_plan.channel] = off_plan;
      wait_idle("overflow set-up");

      // Eight lines: two PDUs of three lines fit, a third does not, two lines do
      void'(send_sdu(tight_lines.channel, 40));
      void'(send_sdu(tight_lines.channel, 40));
      void'(send_sdu(tight_lines.channel, 40));
      void'(send_sdu(tight_lines.channel, 20));
      void'(send_sdu(tight_lines.channel, 1));

      // Eight descriptors, ten short SDUs
      repeat (10)
        void'(send_sdu(tight_descs.channel, 30));

      // Lengths out of range and a disabled channel
      void'(send_sdu(open_plan.channel, 0));
      void'(send_sdu(open_plan.channel, 9001));
      void'(send_sdu(open_plan.channel, 9000));
      void'(send_sdu(off_plan.channel, 64));
      if (num_channels < CHANNEL_SLOTS)
        void'(send_sdu(CHANNEL_SLOTS - 1, 64));
      checkpoint("overflow");
      if (model.channel[tight_lines.channel].drops != 2 || model.channel[tight_descs.channel].drops != 2
          || model.channel[open_plan.channel].drops != 2 || model.channel[off_plan.channel].drops != 1)
        fail("bench fault: the overflow stimulus did not give the drops it was built for");

      // The fabric now follows the status credits alone, with grants running
      drops_before = 0;
      foreach (list[i])
        drops_before += model.channel[list[i]].drops;
      push_grant(12000);
      checkpoint("overflow drained");
      fork
        begin
          longint stop_cycle;
          stop_cycle = cycle + 6000;
          while (cycle < stop_cycle) begin
            for (int i = 0; i < 3; i++) begin
              int length;
              length = pick(1, 200);
              if (sdu_queue.size() < 6 && credit_fits(list[i], length))
                void'(send_sdu(list[i], length));
            end
            tick();
          end
        end
        grant_traffic(30, 800, cycle + 6000, 3, 10);
      join
      checkpoint("overflow with credits");
      foreach (list[i])
        drops_before -= model.channel[list[i]].drops;
      if (drops_before != 0)
        fail("an SDU sent within the status credits was dropped");
    endtask

    task run_poll();
      int list[$];
      int bytes;
      plan_t p;
      channel_list(6, list);
      p = basic_plan(list[0], 16, 8);
      p.poll_pdu = 3;
      configure_channel(p);
      p = basic_plan(list[1], 16, 8);
      p.poll_byte = 700;
      configure_channel(p);
      p = basic_plan(list[2], 16, 8);
      p.poll_pdu = 5;
      p.poll_byte = 2000;
      configure_channel(p);
      p = basic_plan(list[3], 16, 8);
      configure_channel(p);
      p = basic_plan(list[4], 16, 8);
      p.rlc_sn18 = 1;
      p.sn_next = 18'h3fffd;
      p.poll_pdu = 2;
      configure_channel(p);
      p = basic_plan(list[5], 16, 8);
      p.rlc_sn18 = 0;
      p.sn_next = 12'hffd;
      p.poll_byte = 300;
      configure_channel(p);
      wait_sdu_queue();

      for (int round = 0; round < 40; round++) begin
        fill(list, pick(0, 2), 1, 600);
        if (round % 2 == 0) begin
          wait_idle("poll quiet fill");
          tick(int'(PUBLISH_MARGIN) + 4);
          push_grant(pick(5, 3000));
          wait_idle("poll grant");
        end else begin
          bytes = pick(5, 2000);
          push_grant(bytes, pick(0, 10));
          fill(list, 1, 1, 300);
        end
        if (round % 8 == 7)
          checkpoint("poll");
      end
    endtask

    task run_short();
      int list[$];
      int bytes;
      check_bubbles = 1;
      channel_list(6, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 16, 16);
        p.level = i;
        p.pdcp_sn18 = 0;
        p.rlc_sn18 = 0;
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
      end
      wait_sdu_queue();
      pdu_ready_percent = 100;

      // SubPDUs of exactly 16 bytes back to back
      for (int round = 0; round < 6; round++) begin
        foreach (list[i])
          repeat (pick(2, 5))
            if (fits(list[i], 10))
              void'(send_sdu(list[i], 10));
        wait_idle("short fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        bytes = 16 * pick(3, 40);
        push_grant(bytes + pick(0, 15));
        wait_idle("short grant");
      end

      // Channel switches and cut remainders, all subPDUs 16 bytes or more
      pdu_ready_percent = 80;
      for (int round = 0; round < 30; round++) begin
        foreach (list[i])
          repeat (pick(0, 3))
            if (fits(list[i], 60))
              void'(send_sdu(list[i], pick(10, 60)));
        wait_idle("short mixed fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        push_grant(pick(40, 600));
        wait_idle("short mixed grant");
      end

      // Short PDUs too: only the bytes are checked
      check_bubbles = 0;
      for (int round = 0; round < 20; round++) begin
        foreach (list[i])
          repeat (pick(0, 4))
            if (fits(list[i], 30))
              void'(send_sdu(list[i], pick(1, 30)));
        wait_idle("short tiny fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        push_grant(pick(5, 300));
        wait_idle("short tiny grant");
      end
      push_grant(4000);
      wait_idle("short drain");

      // Grants that are all padding, or whose padding starts on a beat
      // boundary, back to back with MAC PDUs that carry data
      check_bubbles = 1;
      for (int round = 0; round < 24; round++) begin
        int c;
        int length;
        c = list[pick(0, list.size() - 1)];
        length = 16 * pick(1, 6) - 6;
        repeat (pick(0, 4))
          if (fits(c, length))
            void'(send_sdu(c, length));
        wait_idle("padding fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        pdu_ready_percent = (round % 3 == 0) ? 40 : 100;
        for (int k = 0; k < 4; k++) begin
          if (k == 2) begin
            repeat (pick(0, 3))
              if (fits(c, length))
                void'(send_sdu(c, length));
            tick(pick(0, 120));
          end
          case (pick(0, 3))
            0: push_grant(16 * pick(1, 6));
            1: push_grant(pick(1, 4));
            2: push_grant(pick(5, 20));
            default: push_grant(16 * pick(1, 6) + pick(1, 15));
          endcase
        end
        wait_idle("padding grants");
      end
      check_bubbles = 1;
      pdu_ready_percent = 100;
      push_grant(4000);
      wait_idle("short drain");
    endtask

    // Every channel at once: geometry of all channels before any is enabled,
    // settings that differ on every channel, SNs near their wrap, and then a
    // ring moved while the other channels are disabled and empty
    task run_every_channel();
      int units;
      int descs;
      int moved;
      int sizes[CHANNEL_SLOTS];
      units = 256 / (num_channels + 1);
      descs = 128 / (num_channels + 1);
      moved = pick(0, num_channels - 1);
      for (int pass = 0; pass < 2; pass++) begin
        plan_t p;

        // Settings while disabled
        for (int c = 0; c < num_channels; c++) begin
          if (pass == 0) begin
            p = basic_plan(c, units, descs);
            p.sn_next = sn_mask(p.rlc_sn18) - pick(0, 12);
          end else begin
            p = plans[c];
          end
          p.level = pick(0, 15);
          p.lcg = c % 8;
          p.pbr = pick(20, 60);
          p.bucket = p.pbr * pick(1, 2) + 3 * c + 1;
          p.poll_pdu = 0;
          p.poll_byte = 0;
          if (pass == 0) begin
            p.poll_pdu = pick(17, 24);
          end else begin
            sizes[c] = pick(21, 61);
            if ((sizes[c] + pdcp_header_bytes(p.pdcp_sn18)) % 2 == 0)
              sizes[c]++;
            p.poll_byte = (sizes[c] + pdcp_header_bytes(p.pdcp_sn18)) * pick(3, 5);
          end
          plans[c] = p;
          send_config(c, plan_settings(p, 0));
        end

        // Geometry of every channel, or of one channel alone
        if (pass == 0) begin
          for (int c = 0; c < num_channels; c++)
            send_config(c, geometry_word(units * c, units, descs * c, descs, plans[c].sn_next));
        end else begin
          plans[moved].sn_next = (model.channel[moved].rlc_sn_next + 2048 + pick(0, 1000)) & sn_mask(plans[moved].rlc_sn18);
          send_config(moved, geometry_word(units * num_channels, units, descs * num_channels, descs,
                                           plans[moved].sn_next));
        end

        for (int c = 0; c < num_channels; c++)
          send_config(c, plan_settings(plans[c], 1));
        wait_sdu_queue();

        // Rounds of short PDUs and grants, checked exactly
        for (int round = 0; round < 10; round++) begin
          for (int c = 0; c < num_channels; c++)
            for (int k = model.channel[c].pdus.size(); k < 16; k++)
              if (fits(c, 60))
                void'(send_sdu(c, (pass == 0) ? pick(1, 20) : sizes[c]));
          wait_idle("every channel fill");
          tick(int'(PUBLISH_MARGIN) + 4);
          repeat (3)
            push_grant(pick(200, (pass == 0) ? 1400 : 1000));
          if (round % 3 == 2)
            checkpoint("every channel");
          else
            wait_idle("every channel grants");
        end

        // Drain and disable
        for (int round = 0; round < 8; round++) begin
          bit left;
          left = 0;
          for (int c = 0; c < num_channels; c++)
            if (model.channel[c].pdus.size() > 0)
              left = 1;
          if (!left)
            break;
          push_grant(9000);
          wait_idle("every channel drain");
        end
        for (int c = 0; c < num_channels; c++)
          send_config(c, plan_settings(plans[c], 0));
        checkpoint("every channel drained");
      end
      ring_cursor = 0;
      desc_cursor = 0;
    endtask

    // Channel 0 at priority 0 comes first in the visiting order, with every
    // other channel disabled and empty. Its data must stay put while it is
    // disabled, and settings sent between two grants must reach the next one.
    task run_first_channel();
      plan_t p;
      p = basic_plan(0, 16, 8);
      p.level = 0;
      p.pbr = pick(100, 400);
      p.bucket = pick(400, 1200);
      configure_channel(p);
      wait_sdu_queue();
      repeat (4)
        void'(send_sdu(0, pick(20, 200)));
      wait_idle("first channel fill");
      tick(int'(PUBLISH_MARGIN) + 4);

      // Disabled with data: the grant is all padding
      send_config(0, plan_settings(p, 0));
      wait_idle("first channel disable");
      tick(30);
      push_grant(pick(60, 400));
      wait_idle("grant with the first channel disabled");
      tick(30);

      // Enabled again, then new LCID, polling and bucket before the next grant
      send_config(0, plan_settings(p, 1));
      wait_idle("first channel enable");
      tick(30);
      p.lcid = take_lcid();
      p.poll_pdu = 1;
      p.pbr = pick(10, 60);
      p.bucket = pick(100, 200);
      plans[0] = p;
      send_config(0, plan_settings(p, 1));
      wait_idle("first channel settings");
      tick(30);
      push_grant(pick(150, 400));
      wait_idle("grant after new settings");
      push_grant(20000);
      wait_idle("first channel drain");

      // LCG changes while a PDU of the channel is being published
      for (int round = 0; round < 12; round++) begin
        void'(send_sdu(0, pick(1, 40)));
        wait_sdu_queue();
        tick(round);
        p.lcg = (p.lcg + 1) % 8;
        plans[0] = p;
        send_config(0, plan_settings(p, 1));
        wait_idle("LCG change");
      end
      checkpoint("LCG changes");
      push_grant(20000);
      wait_idle("first channel drain");
      send_config(0, plan_settings(p, 0));
      checkpoint("first channel");
      ring_cursor = 0;
      desc_cursor = 0;
    endtask

    task run_config();
      int list[$];
      plan_t p;
      run_every_channel();
      run_first_channel();
      channel_list(8, list);
      foreach (list[i]) begin
        p = basic_plan(list[i], 16, 8);
        p.pbr = pick(0, 400);
        p.bucket = pick(0, 1200);
        configure_channel(p);
      end
      wait_sdu_queue();

      for (int round = 0; round < 36; round++) begin
        int c;
        c = list[pick(0, list.size() - 1)];
        p = plans[c];
        case (round % 9)
          0: p.level = pick(0, 15);
          1: p.pbr = pick(0, 2000);
          2: p.bucket = pick(0, 3000);
          3: begin
            // Disable a channel with data, which stops its Bj and drops its SDUs
            send_config(c, plan_settings(p, 0));
            void'(send_sdu(c, 40));
          end
          4: begin
            // Geometry is ignored while enabled, or while holding data
            send_config(c, geometry_word(130 + 2 * round, 2, 70 + round, 1, 5));
            send_config(c, plan_settings(p, 0));
            send_config(c, geometry_word(130 + 2 * round, 2, 70 + round, 1, 5));
          end
          5: begin
            // SN sizes change only when empty
            p.pdcp_sn18 = !p.pdcp_sn18;
            p.rlc_sn18 = !p.rlc_sn18;
            if (!model.channel[c].is_empty()) begin
              p.pdcp_sn18 = plans[c].pdcp_sn18;
              p.rlc_sn18 = plans[c].rlc_sn18;
              send_config(c, settings_word(1, !p.pdcp_sn18, !p.rlc_sn18, p.lcid, p.level, p.lcg,
                                           p.pbr, p.bucket, 0, 0));
            end
          end
          6: begin
            // Unknown operations and reserved bits
            logic [127:0] word;
            word = random128();
            word[3:0] = 4'(pick(3, 15));
            send_config(c, word);
            word = plan_settings(p, 1);
            word[7:4] = 4'hf;
            word[15:11] = 5'h1f;
            word[23:22] = 2'b11;
            word[31] = 1'b1;
            word[71:68] = 4'hf;
            word[127:100] = 28'hfffffff;
            send_config(c, word);
          end
          7: begin
            // Drain a channel, then move its ring while it is disabled and empty
            send_config(c, plan_settings(p, 0));
            wait_idle("config disable");
            if (model.channel[c].pdus.size() > 0) begin
              send_config(c, plan_settings(p, 1));
              wait_idle("config enable");
              tick(10);
              while (model.channel[c].pdus.size() > 0) begin
                push_grant(4000);
                wait_idle("config drain");
              end
              send_config(c, plan_settings(p, 0));
            end
            p.sn_next = pick(0, 4000);
            p.ring_units = 4;
            p.desc_units = 2;
            send_config(c, geometry_word(240 + 4 * (round % 4), 4, 120 + 2 * (round % 4), 2, p.sn_next));
          end
          default: ;
        endcase
        plans[c] = p;
        if (round % 9 != 3)
          send_config(c, plan_settings(p, 1));
        if (num_channels < CHANNEL_SLOTS)
          send_config(CHANNEL_SLOTS - 1, settings_word(1, 0, 0, 7, 0, 0, 100, 100, 0, 0));
        wait_idle("config change");

        fill(list, pick(1, 3), 1, 500);
        wait_idle("config fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        push_grant(pick(10, 2500));
        wait_idle("config grant");
        if (round % 6 == 5)
          checkpoint("config");
      end
    endtask

    task run_segment();
      int list[$];
      plan_t narrow;
      plan_t wide;
      int exact_sizes[$];
      channel_list(2, list);
      narrow = basic_plan(list[0], 64, 16);
      narrow.level = 0;
      narrow.pdcp_sn18 = 0;
      narrow.rlc_sn18 = 0;
      narrow.pbr = 300;
      narrow.bucket = 300;
      wide = basic_plan(list[1], 64, 16);
      wide.level = 1;
      wide.pdcp_sn18 = 1;
      wide.rlc_sn18 = 1;
      wide.pbr = 300;
      wide.bucket = 300;
      configure_channel(narrow);
      configure_channel(wide);
      wait_sdu_queue();

      // R around 255 to 258, first on a fresh PDU, then on its segments
      exact_sizes = '{1, 2, 3, 4, 5, 258, 6, 7, 257, 256, 255, 259, 260, 8, 9};
      void'(send_sdu(narrow.channel, 1200));
      void'(send_sdu(wide.channel, 1200));
      wait_idle("segment fill");
      tick(int'(PUBLISH_MARGIN) + 4);
      foreach (exact_sizes[i]) begin
        push_grant(exact_sizes[i]);
        wait_idle("segment edge grant");
        push_grant(0);
        tick(40);
      end

      // PDUs of exactly 255 and 256 bytes against grants one byte either side
      for (int length = 251; length <= 252; length++)
        for (int delta = -1; delta <= 1; delta++) begin
          push_grant(20000);
          wait_idle("segment drain");
          void'(send_sdu(narrow.channel, length));
          void'(send_sdu(narrow.channel, 30));
          wait_idle("segment exact fill");
          tick(int'(PUBLISH_MARGIN) + 4);
          push_grant(mac_subheader_bytes(length + 4) + length + 4 + delta);
          wait_idle("segment exact grant");
        end

      // Grants sized against the head PDU's remainder
      for (int round = 0; round < 60; round++) begin
        int c;
        int unsent;
        int header;
        int bytes;
        ulpa_channel state;
        if (round % 5 == 0) begin
          void'(send_sdu(narrow.channel, pick(1, 1500)));
          void'(send_sdu(wide.channel, pick(1, 1500)));
          wait_idle("segment refill");
          tick(int'(PUBLISH_MARGIN) + 4);
        end
        c = list[round % 2];
        state = model.channel[c];
        if (state.pdus.size() == 0) begin
          push_grant(pick(1, 20));
        end else begin
          unsent = state.pdus[0].rlc_sdu.size() - state.segment_offset;
          header = rlc_header_bytes(state.rlc_sn18) + ((state.segment_offset > 0) ? 2 : 0);
          case (pick(0, 5))
            0: bytes = mac_subheader_bytes(unsent + header) + unsent + header + pick(-1, 1);
            1: bytes = 2 + header + pick(0, 1);
            2: bytes = pick(254, 260);
            3: bytes = pick(1, 8);
            default: bytes = pick(1, 900);
          endcase
          if (bytes < 1)
            bytes = 1;
          push_grant(bytes);
        end
        wait_idle("segment grant");
        if (round % 7 == 3)
          push_grant(0);
      end

      // Far more than there is
      push_grant(10000);
      push_grant(0);
      push_grant(66000);
      checkpoint("segment end");
    endtask

    task run_backpressure();
      int list[$];
      channel_list(8, list);
      foreach (list[i])
        configure_channel(basic_plan(list[i], 24, 12));
      wait_sdu_queue();
      sdu_valid_percent = 45;
      ks_valid_percent = 40;
      pdu_ready_percent = 35;
      for (int phase = 0; phase < 2; phase++) begin
        longint stop_cycle;
        stop_cycle = cycle + 5000;
        fork
          sdu_traffic(list, 1, 700, stop_cycle, 10);
          grant_traffic(1, 3000, stop_cycle, 3, 60);
        join
        checkpoint("backpressure");
        sdu_valid_percent = 80;
        ks_valid_percent = 30;
        pdu_ready_percent = 60;
      end
    endtask

    task run_release();
      int waited;
      int list[$];
      plan_t tight;
      plan_t other;
      channel_list(2, list);

      // The tight ring's status beat comes late in the packet
      tight = basic_plan(num_channels - 1, 2, 2);
      tight.level = 0;
      tight.pbr = 60000;
      tight.bucket = 600000;
      other = basic_plan(list[0] == num_channels - 1 ? list[1] : list[0], 64, 32);
      other.level = 1;
      configure_channel(tight);
      configure_channel(other);
      wait_sdu_queue();

      // Two grants queued behind a stalled encoder, then credits used at once
      for (int round = 0; round < 14; round++) begin
        int first_bytes;
        int rest;
        rest = 0;
        while (credit_fits(tight.channel, 60) && sdu_queue.size() < 40)
          void'(send_sdu(tight.channel, pick(10, 60)));
        wait_idle("release fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        foreach (model.channel[tight.channel].pdus[i])
          rest += model.channel[tight.channel].pdus[i].length + 2;
        first_bytes = pick(20, rest / 2 + 20);
        pdu_ready_percent = 0;
        push_grant(first_bytes);
        rest = pick(20, rest);
        push_grant(rest, pick(0, 3 * round));
        tick(60);
        watch_channel = tight.channel;
        watch_hold = 150;
        pdu_ready_percent = 100;
        fork
          begin
            longint stop_cycle;
            longint seen;
            stop_cycle = cycle + 350;
            seen = status_seen;
            while (cycle < stop_cycle) begin
              int length;
              length = pick(10, 60);
              if (status_seen != seen && sdu_queue.size() < 8 && credit_fits(tight.channel, length))
                void'(send_sdu(tight.channel, length));
              tick();
            end
          end
        join
        watch_hold = 0;
        push_grant(3000);
        wait_idle("release round");
      end
      checkpoint("release credits");

      // A PDU published while egress reads keep its bank busy
      for (int round = 0; round < 24; round++) begin
        repeat (6)
          if (fits(other.channel, 1000))
            void'(send_sdu(other.channel, pick(600, 1000)));
        wait_idle("release stream fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        pdu_ready_percent = 100;
        push_grant(4000);
        waited = 0;
        while (!mac_active) begin
          tick();
          count_wait("MAC PDU start", waited);
        end
        tick(pick(0, 30));
        if (fits(tight.channel, 40))
          void'(send_sdu(tight.channel, pick(1, 40)));
        tick(pick(0, 12));
        push_grant(pick(10, 120));
        wait_idle("release publish round");
      end
      checkpoint("release publish");
    endtask

    // One SDU to the credit channel if the bound of the status packets
    // allows it and the fabric has no beat waiting. The tight case is an SDU
    // that needs exactly the bound, sent in the cycle after the status read
    // that raised it.
    function void credit_send(int channel, int excess, int max_length);
      int length;
      int lines;
      longint free_lines;
      longint free_descs;
      if (sdu_queue.size() > 0)
        return;
      free_lines = credit_lines(channel) + excess;
      free_descs = credit_descs(channel);
      length = (free_lines >= 2 && max_length > 10 && chance(30)) ? pick(11, max_length) : pick(1, 10);
      lines = plan_lines(channel, length);
      if (lines <= free_lines && free_descs >= 1) begin
        int id;
        id = send_sdu(channel, length);
        credit_sent++;
        if (credit_read_cycle[channel] == cycle && (lines == free_lines || free_descs == 1)) begin
          tight_sdus[id] = cycle;
          tight_sent++;
        end
      end
    endfunction

    // Drained ring, released totals reported
    task credit_drain(string label);
      push_grant(1000);
      wait_idle(label);
      request_status();
      wait_idle(label);
    endtask

    // One-beat SDUs to one channel, each sent as soon as the credit bound
    // allows it, while grants drain the ring. +credit_excess=<n> lets the
    // fabric overrun the bound by n lines, to see the check act.
    task run_credit_back_to_back();
      int list[$];
      int ring_units[3];
      int desc_units[3];
      int excess;
      bit bursting;
      ring_units = '{1, 4, 2};
      desc_units = '{1, 4, 1};
      excess = 0;
      void'($value$plusargs("credit_excess=%d", excess));
      channel_list(4, list);

      // Random bursts. A burst starts on a drained ring, so its SDUs run
      // back to back past the status reads that report releases.
      for (int round = 0; round < 3; round++) begin
        plan_t p;
        int hits_before;
        p = basic_plan(list[round], ring_units[round], desc_units[round]);
        p.level = 0;
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
        wait_idle("credit set-up");
        credit_channel = p.channel;
        credit_drops_seen = 0;
        hits_before = tight_hits;
        for (int phase = 0; phase < 16; phase++) begin
          longint stop_cycle;
          int max_bytes;
          int gap;
          max_bytes = 16 + 12 * (phase % 5) * (p.ring_units + 1);
          gap = 2 + 3 * (phase % 4);
          pdu_ready_percent = (phase % 3 == 2) ? 85 : 100;
          credit_note = $sformatf("burst %0d", phase);
          bursting = 0;
          stop_cycle = cycle + 360;
          fork
            begin
              tick(pick(20, 120));
              bursting = 1;
              while (cycle < stop_cycle) begin
                credit_send(p.channel, excess, 16);
                tick();
              end
            end
            while (cycle < stop_cycle) begin
              if (grant_queue.size() == 0 && pending_grants.size() < 2)
                push_grant(bursting ? grants.pick(8, max_bytes) : grants.pick(100, 400), gap);
              grant_tick();
            end
          join
        end
        pdu_ready_percent = 100;
        credit_drain($sformatf("credit round %0d", round));
        $display("credit_back_to_back: bursts on channel %0d with %0d lines and %0d descriptors, %0d tight SDUs",
                 p.channel, 8 * p.ring_units, 8 * p.desc_units, tight_hits - hits_before);
      end

      // Sweep. The ring holds 16 - room PDUs of one line, one grant takes
      // the oldest, and `delay` cycles after the grant the fabric streams
      // the room that is left. When the stream ends in the cycle of the
      // status read that reports the release, the next SDU is the tight case
      // straight after the SDU before. With room for more than a few SDUs
      // the stream starts before the release.
      begin
        plan_t p;
        int hits_before;
        int chained_before;
        p = basic_plan(list[3], 4, 2);
        p.level = 0;
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
        wait_idle("credit sweep set-up");
        credit_drain("credit sweep set-up");
        credit_channel = p.channel;
        credit_drops_seen = 0;
        hits_before = tight_hits;
        chained_before = tight_chained;
        for (int trial = 0; trial < 240; trial++) begin
          int room;
          int delay;
          int first_length;
          longint stop_cycle;
          room = 2 + 2 * (trial / 40);
          delay = trial % 40;
          first_length = pick(1, 10);
          credit_note = $sformatf("sweep with room for %0d SDUs, stream %0d cycles after the grant", room, delay);
          if (credit_lines(p.channel) != 32 || credit_descs(p.channel) != 16)
            fail($sformatf("bench fault: the sweep starts with a bound of %0d lines and %0d descriptors",
                           credit_lines(p.channel), credit_descs(p.channel)));
          void'(send_sdu(p.channel, first_length));
          repeat (15 - room)
            void'(send_sdu(p.channel, pick(1, 10)));
          wait_idle("credit sweep fill");
          tick(30);
          push_grant(subpdu_bytes(pdu_length(first_length, p.pdcp_sn18, p.rlc_sn18)));
          tick(delay);
          stop_cycle = cycle + 80;
          while (cycle < stop_cycle) begin
            credit_send(p.channel, excess, 10);
            tick();
          end
          credit_drain("credit sweep trial");
        end
        $display("credit_back_to_back: sweep on channel %0d with 32 lines and 16 descriptors, %0d tight SDUs, %0d of them straight after the SDU before",
                 p.channel, tight_hits - hits_before, tight_chained - chained_before);
      end

      credit_channel = -1;
      tight_sdus.delete();
      $display("credit_back_to_back: %0d SDUs sent by the bound, %0d at the bound after a status read, %0d of them in the next cycle (%0d straight after the SDU before), %0d dropped within the bound",
               credit_sent, tight_sent, tight_hits, tight_chained, credit_drops);
      if (tight_chained == 0)
        fail("no SDU was sent at the bound straight after the SDU before and the status read that raised the bound");
    endtask

    // Core edges up to a moment, counted on from the last edge seen. The
    // clock periods are the ones measured, because the simulator's time
    // precision may round the half periods.
    function longint cycle_at(realtime moment);
      return cycle + longint'($floor((moment - core_edge_time) / core_period));
    endfunction

    // A configuration packet that transfers `offset` core cycles before its
    // grant is sampled. Not every core cycle holds a grant edge, so the
    // grant edge is chosen first and the packet is queued to meet it.
    // A lead packet, where one is given, transfers four cycles before the
    // timed one, which is as soon as ingress takes the second of a pair.
    task packet_then_grant(int channel, logic [127:0] word, int bytes, int offset,
                           output longint packet, output longint sampled,
                           input int lead_channel = -1, input logic [127:0] lead_word = '0);
      realtime target;
      longint target_cycle;
      int waited;
      int lead;
      lead = (lead_channel >= 0) ? 4 : 0;
      target = grant_edge_time + grant_period;
      while (cycle_at(target) < cycle + offset + lead + 3)
        target += grant_period;
      target_cycle = cycle_at(target);
      config_cycle = -1;
      fork
        begin
          // Queued after an edge, the packet transfers on the next one
          if (lead > 0) begin
            while (cycle < target_cycle - offset - lead - 1)
              tick();
            send_config(lead_channel, lead_word);
          end
          while (cycle < target_cycle - offset - 1)
            tick();
          if (lead > 0 && config_cycle != target_cycle - offset - lead)
            fail($sformatf("bench fault: lead packet at cycle %0d, planned %0d",
                           config_cycle, target_cycle - offset - lead));
          send_config(channel, word);
        end
        begin
          // Queued after the grant edge before, the grant is driven on the
          // falling edge between the two
          #(target - grant_period + 0.05 - $realtime);
          push_grant(bytes);
        end
      join
      waited = 0;
      while (pending_grants.size() == 0) begin
        tick();
        count_wait("priority change grant", waited);
      end
      packet = config_cycle;
      sampled = pending_grants[0].g0_cycle;
      if (packet != target_cycle - offset || sampled != target_cycle)
        fail($sformatf("bench fault: packet at cycle %0d and grant at cycle %0d, planned %0d and %0d",
                       packet, sampled, target_cycle - offset, target_cycle));
    endtask

    // A settings packet that changes only the priority of a channel without
    // data, then a grant sampled 0 to 45 core cycles after it, which finds
    // the grant FIFO empty, the trimmer idle and the output free. The
    // channel before holds one PDU, and the first beat must transfer within
    // 12 core edges of the grant edge. A packet that changes only the PBR
    // step, with the priority unchanged, runs beside it at each offset, for
    // comparison. Then bursts
    // of settings packets back to back, with the model checking the subPDU
    // order of the grants after each, and a core reset halfway.
    // With bound_only the sweep holds every grant to the 12 edges. Otherwise
    // it holds a priority change to the edges of the same packet with the
    // priority unchanged, and to 12 where that packet meets them.
    task run_priority_change_latency(bit bound_only);
      plan_t first;
      plan_t moved;
      int others[$];
      int list[$];
      int late[4];
      int late_max[4];
      int late_offset[4];
      int extra;
      int burst_max;
      string kinds[4];
      kinds = '{"a packet that lowered the priority", "a packet that raised the priority",
                "the packet with the priority unchanged", "a burst of packets"};
      late = '{0, 0, 0, 0};
      late_max = '{0, 0, 0, 0};
      late_offset = '{0, 0, 0, 0};
      extra = 0;

      first = basic_plan(pick(0, num_channels - 2), 16, 8);
      first.level = 0;
      first.pbr = 0;
      first.bucket = 0;
      moved = basic_plan(first.channel + 1, 16, 8);
      moved.level = pick(0, 7);
      configure_channel(first);
      configure_channel(moved);
      pdu_ready_percent = 100;
      wait_idle("priority change set-up");

      for (int offset = 0; offset <= 45; offset++) begin
        int edges[3];
        int levels[3];
        for (int kind = 0; kind < 3; kind++) begin
          longint packet;
          longint sampled;
          if (kind < 2)
            moved.level = (kind == 0) ? pick(8, 15) : pick(0, 7);
          else
            moved.pbr = (moved.pbr == 100) ? 3000 : 100;
          levels[kind] = moved.level;
          void'(send_sdu(first.channel, pick(1, 200)));
          wait_idle("priority change fill");
          tick(int'(PUBLISH_MARGIN) + 8);
          packet_then_grant(moved.channel, plan_settings(moved, 1), pick(20, 300), offset, packet, sampled);
          plans[moved.channel] = moved;
          wait_idle("priority change grant");
          edges[kind] = int'(mac_first_cycle - sampled);

          // The rest of a cut PDU
          if (model.channel[first.channel].pdus.size() > 0) begin
            push_grant(20000);
            wait_idle("priority change drain");
          end
        end
        for (int kind = 0; kind < 3; kind++)
          if (edges[kind] > 12 && (bound_only || kind == 2 || edges[kind] > edges[2])) begin
            late[kind]++;
            if (edges[kind] > late_max[kind]) begin
              late_max[kind] = edges[kind];
              late_offset[kind] = offset;
            end
          end
        for (int kind = 0; kind < 2; kind++)
          if (edges[kind] - edges[2] > extra)
            extra = edges[kind] - edges[2];
        $display("priority_change_latency: grant %2d cycles after the packet, first beat on core edge %0d (priority lowered to %0d), %0d (raised to %0d), %0d (PBR step changed)",
                 offset, edges[0], levels[0], edges[1], levels[1], edges[2]);
      end
      $display("priority_change_latency: a priority change took at most %0d core edges more than the packet with the priority unchanged",
               extra);

      // Bursts on channels of their own
      for (int c = 0; c < num_channels; c++)
        if (c != first.channel && c != moved.channel)
          others.push_back(c);
      burst_max = 0;
      for (int half = 0; half < 2; half++) begin
        if (half == 1)
          retire_channels();
        list.delete();
        for (int i = 0; i < 6; i++) begin
          int k;
          k = pick(i, others.size() - 1);
          list.push_back(others[k]);
          others[k] = others[i];
          others[i] = list[i];
        end
        foreach (list[i]) begin
          plan_t p;
          p = basic_plan(list[i], 16, 8);
          p.level = pick(0, 15);
          p.pbr = chance(50) ? 0 : pick(50, 600);
          p.bucket = p.pbr * pick(1, 4);
          configure_channel(p);
        end
        wait_idle("priority burst set-up");

        for (int burst = 0; burst < 10; burst++) begin
          int edges;
          int offset;
          int waited;
          longint sampled;
          foreach (list[i])
            repeat (pick(1, 2))
              if (fits(list[i], 300))
                void'(send_sdu(list[i], pick(1, 300)));
          wait_idle("priority burst fill");
          tick(int'(PUBLISH_MARGIN) + 8);

          // Packets queued together transfer as fast as ingress takes them.
          // The grant comes late enough for a single packet to meet the bound.
          repeat (pick(2, 5)) begin
            int c;
            plan_t p;
            c = list[pick(0, list.size() - 1)];
            p = plans[c];
            p.level = pick(0, 15);
            plans[c] = p;
            send_config(c, plan_settings(p, chance(85)));
          end
          wait_sdu_queue();
          tick(pick(10, 20));
          push_grant(pick(100, 1500));
          waited = 0;
          while (pending_grants.size() == 0) begin
            tick();
            count_wait("priority burst grant", waited);
          end
          sampled = pending_grants[0].g0_cycle;
          offset = int'(sampled - config_cycle);
          wait_idle("priority burst grant");
          edges = int'(mac_first_cycle - sampled);
          if (edges > burst_max)
            burst_max = edges;
          if (edges > 12) begin
            late[3]++;
            if (edges > late_max[3]) begin
              late_max[3] = edges;
              late_offset[3] = offset;
            end
          end
          if (verbose)
            $display("priority_change_latency: burst %0d, grant %0d cycles after the last packet, first beat on core edge %0d",
                     burst, offset, edges);

          // Everything left, in one MAC PDU
          foreach (list[i])
            send_config(list[i], plan_settings(plans[list[i]], 1));
          wait_sdu_queue();
          push_grant(20000);
          wait_idle("priority burst drain");
        end
      end
      $display("priority_change_latency: grants 11 or more cycles after a burst of packets, first beat on core edge %0d at the latest",
               burst_max);

      foreach (late[kind])
        if (late[kind] > 0 && (bound_only || kind != 2))
          fail($sformatf("first beat after the 12th core edge for %0d grants after %s, the latest on edge %0d for a grant %0d cycles after the packet",
                         late[kind], kinds[kind], late_max[kind], late_offset[kind]));
      if (late[2] > 0 && !bound_only)
        $display("priority_change_latency: %0d grants after the packet with the priority unchanged came after the 12th edge, the latest on edge %0d (settings_packet_latency judges them)",
                 late[2], late_max[2]);
    endtask

    // Settings and geometry packets of every kind around one channel with
    // data, each followed by a grant sampled 0 to 10 core cycles after it
    // and held to the 12 edges. One channel holds a PDU, two empty ones
    // take the packets, and a fourth stays disabled. The first kind, which
    // moves an empty channel among the channels behind the data, is the
    // quick case and shows that the sweep itself can meet the bound.
    // mended = 0: every kind. mended = 1: the kinds whose packets leave the
    // armed sets and the numbers of the armed ranks as they are.
    task run_settings_packet_any_latency(bit mended);
      localparam int KINDS = 11;
      localparam int OFFSETS = 11;
      localparam string NAME_ANY = "settings_packet_any_latency";
      localparam string NAME_KEPT = "settings_packet_kept_latency";
      string name;
      int run_kinds[$];
      plan_t data;
      plan_t empty;
      plan_t flip;
      int list[$];
      int disabled;
      int empty_ring;
      int empty_descs;
      int data_pbr[2];
      int flip_pbr;
      int flip_bucket;
      int edges[KINDS][OFFSETS];
      int misses;
      string kinds[KINDS];
      string row;
      kinds = '{"quiet: empty channel kept behind the data",
                "PBR step of the channel with data",
                "priority of the channel with data",
                "credit on for an empty channel",
                "credit off for an empty channel",
                "empty channel moved ahead of the data",
                "empty channel moved back behind the data",
                "geometry for an enabled channel, ignored",
                "geometry for a disabled channel, applied",
                "second of two quiet packets",
                "LCID and polling of the channel with data"};
      name = mended ? NAME_KEPT : NAME_ANY;
      if (mended)
        run_kinds = '{0, 1, 3, 4, 7, 8, 9, 10};
      else
        run_kinds = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};

      // Channels
      channel_list(4, list);
      data = basic_plan(list[0], 16, 8);
      data.level = pick(4, 7);
      data_pbr[0] = pick(100, 600);
      data_pbr[1] = pick(1500, 3000);
      data.pbr = data_pbr[0];
      data.bucket = 6000;
      empty = basic_plan(list[1], 16, 8);
      empty.level = pick(12, 15);
      flip = basic_plan(list[2], 16, 8);
      flip.level = pick(12, 15);
      flip.pbr = 0;
      flip.bucket = 0;
      flip_pbr = pick(100, 600);
      flip_bucket = flip_pbr * pick(1, 4);
      disabled = list[3];
      configure_channel(data);
      empty_ring = ring_cursor;
      empty_descs = desc_cursor;
      configure_channel(empty);
      configure_channel(flip);
      pdu_ready_percent = 100;
      wait_idle("any packet set-up");

      for (int offset = 0; offset < OFFSETS; offset++)
        foreach (run_kinds[k]) begin
          int kind;
          int channel;
          int lead_channel;
          int level;
          logic [127:0] word;
          logic [127:0] lead_word;
          longint packet;
          longint sampled;
          kind = run_kinds[k];
          void'(send_sdu(data.channel, pick(1, 200)));
          wait_idle("any packet fill");
          tick(int'(PUBLISH_MARGIN) + 8);

          lead_channel = -1;
          lead_word = '0;
          case (kind)
            0, 6: begin
              do level = pick(12, 15); while (level == empty.level);
              empty.level = level;
            end
            1: data.pbr = (data.pbr == data_pbr[0]) ? data_pbr[1] : data_pbr[0];
            2: begin
              do level = pick(4, 7); while (level == data.level);
              data.level = level;
            end
            3: begin
              flip.pbr = flip_pbr;
              flip.bucket = flip_bucket;
            end
            4: begin
              flip.pbr = 0;
              flip.bucket = 0;
            end
            5: empty.level = pick(0, 3);
            9: begin
              do level = pick(12, 15); while (level == empty.level);
              empty.level = level;
              lead_channel = empty.channel;
              lead_word = plan_settings(empty, 1);
              do level = pick(12, 15); while (level == empty.level);
              empty.level = level;
            end
            10: begin
              // A poll on the first PDU by either count, or none
              data.lcid = take_lcid();
              data.poll_pdu = chance(50) ? 0 : pick(1, 2);
              data.poll_byte = chance(50) ? 0 : pick(20, 400);
            end
            default: ;
          endcase
          case (kind)
            1, 2, 10: begin
              channel = data.channel;
              word = plan_settings(data, 1);
            end
            3, 4: begin
              channel = flip.channel;
              word = plan_settings(flip, 1);
            end
            7: begin
              channel = empty.channel;
              word = geometry_word(empty_ring, empty.ring_units, empty_descs, empty.desc_units, empty.sn_next);
            end
            8: begin
              // A ring of no lines overlaps no other ring
              channel = disabled;
              word = geometry_word(0, 0, 0, 0, 0);
            end
            default: begin
              channel = empty.channel;
              word = plan_settings(empty, 1);
            end
          endcase

          packet_then_grant(channel, word, pick(20, 300), offset, packet, sampled, lead_channel, lead_word);
          plans[data.channel] = data;
          plans[empty.channel] = empty;
          plans[flip.channel] = flip;
          wait_idle("any packet grant");
          edges[kind][offset] = int'(mac_first_cycle - sampled);
          if (verbose)
            $display("%s: %s, grant %0d cycles after the packet, first beat on core edge %0d",
                     name, kinds[kind], offset, edges[kind][offset]);

          // The rest of a cut PDU
          if (model.channel[data.channel].pdus.size() > 0) begin
            push_grant(20000);
            wait_idle("any packet drain");
          end
        end

      // Table of first-beat edges
      row = "";
      for (int offset = 0; offset < OFFSETS; offset++)
        row = {row, $sformatf(" %3d", offset)};
      $display("%s: %-42s%s", name, "grant cycles after the packet", row);
      foreach (run_kinds[k]) begin
        int kind;
        kind = run_kinds[k];
        row = "";
        for (int offset = 0; offset < OFFSETS; offset++)
          row = {row, $sformatf(" %3d", edges[kind][offset])};
        $display("%s: %-42s%s", name, kinds[kind], row);
      end

      misses = 0;
      foreach (run_kinds[k]) begin
        int kind;
        kind = run_kinds[k];
        row = "";
        for (int offset = 0; offset < OFFSETS; offset++)
          if (edges[kind][offset] > 12) begin
            row = {row, (row == "") ? "" : ", ", $sformatf("%0d cycles after it on edge %0d", offset, edges[kind][offset])};
            misses++;
          end
        if (row != "")
          fail($sformatf("first beat after the 12th core edge for grants after a packet of kind '%s': %s",
                         kinds[kind], row));
      end
      $display("%s: %0d of %0d grants had their first beat after the 12th core edge",
               name, misses, run_kinds.size() * OFFSETS);
    endtask

    // Settings packets for channels with staged data, each followed by a
    // grant sampled 0 to 10 core cycles after it and held to the 12 edges.
    // Two channels hold a PDU each, the first ahead of the second in LCP
    // order. The first kind moves the second channel among the channels
    // behind the first and is the control.
    // mended = 0: every kind. mended = 1: the kinds that leave the armed
    // sets and their order as they are: the control and the two cap
    // changes, whose cap goes into the loaded reads.
    task run_settings_staged_latency(bit mended);
      localparam int KINDS = 9;
      localparam int OFFSETS = 11;
      string NAME;
      int run_kinds[$];
      plan_t first;
      plan_t second;
      int list[$];
      int edges[KINDS][OFFSETS];
      int misses;
      int first_bucket;
      string kinds[KINDS];
      string row;
      kinds = '{"second channel kept behind the first",
                "second channel moved ahead of the first",
                "second channel moved back behind it",
                "credit off for the first channel",
                "credit on again for the first channel",
                "bucket of the first channel set to 1 byte",
                "bucket of the first channel set back",
                "first channel disabled",
                "first channel enabled again"};
      NAME = mended ? "settings_staged_kept_latency" : "settings_staged_latency";
      if (mended)
        run_kinds = '{0, 5, 6};
      else
        run_kinds = '{0, 1, 2, 3, 4, 5, 6, 7, 8};

      // Every other channel stays disabled at the last priority, so that the
      // two channels take ranks 0 and 1 of the order
      channel_list(2, list);
      for (int c = 0; c < num_channels; c++)
        if (c != list[0] && c != list[1])
          send_config(c, settings_word(0, 0, 0, 0, 15, 0, 0, 0, 0, 0));
      first = basic_plan(list[0], 16, 8);
      first.level = pick(4, 5);
      first.pbr = pick(100, 600);
      first.bucket = 6000;
      first_bucket = first.bucket;
      second = basic_plan(list[1], 16, 8);
      second.level = pick(8, 11);
      second.pbr = pick(100, 600);
      second.bucket = 6000;
      configure_channel(first);
      configure_channel(second);
      pdu_ready_percent = 100;
      wait_idle("staged packet set-up");

      for (int offset = 0; offset < OFFSETS; offset++)
        foreach (run_kinds[k]) begin
          int kind;
          int channel;
          int level;
          bit enable;
          logic [127:0] word;
          longint packet;
          longint sampled;
          kind = run_kinds[k];
          // A disabled channel keeps its PDU
          if (model.channel[first.channel].pdus.size() == 0)
            void'(send_sdu(first.channel, pick(1, 200)));
          if (model.channel[second.channel].pdus.size() == 0)
            void'(send_sdu(second.channel, pick(1, 200)));
          wait_idle("staged packet fill");
          tick(int'(PUBLISH_MARGIN) + 8);

          enable = 1;
          channel = first.channel;
          case (kind)
            0: begin
              do level = pick(8, 11); while (level == second.level);
              second.level = level;
              channel = second.channel;
            end
            1: begin
              second.level = pick(0, 3);
              channel = second.channel;
            end
            2: begin
              second.level = pick(8, 11);
              channel = second.channel;
            end
            3: begin
              first.pbr = 0;
              first.bucket = 0;
            end
            4: begin
              first.pbr = pick(100, 600);
              first.bucket = first_bucket;
            end
            5: first.bucket = 1;
            6: first.bucket = first_bucket;
            7: enable = 0;
            default: ;
          endcase
          word = plan_settings((channel == first.channel) ? first : second, enable);

          packet_then_grant(channel, word, pick(20, 300), offset, packet, sampled);
          plans[first.channel] = first;
          plans[second.channel] = second;
          wait_idle("staged packet grant");
          edges[kind][offset] = int'(mac_first_cycle - sampled);
          if (verbose)
            $display("%s: %s, grant %0d cycles after the packet, first beat on core edge %0d",
                     NAME, kinds[kind], offset, edges[kind][offset]);

          // The rest of the PDUs of the enabled channels
          while ((kind != 7 && model.channel[first.channel].pdus.size() > 0)
                 || model.channel[second.channel].pdus.size() > 0) begin
            push_grant(20000);
            wait_idle("staged packet drain");
          end
        end

      // Table of first-beat edges
      row = "";
      for (int offset = 0; offset < OFFSETS; offset++)
        row = {row, $sformatf(" %3d", offset)};
      $display("%s: %-42s%s", NAME, "grant cycles after the packet", row);
      foreach (run_kinds[k]) begin
        int kind;
        kind = run_kinds[k];
        row = "";
        for (int offset = 0; offset < OFFSETS; offset++)
          row = {row, $sformatf(" %3d", edges[kind][offset])};
        $display("%s: %-42s%s", NAME, kinds[kind], row);
      end

      misses = 0;
      foreach (run_kinds[k]) begin
        int kind;
        kind = run_kinds[k];
        row = "";
        for (int offset = 0; offset < OFFSETS; offset++)
          if (edges[kind][offset] > 12) begin
            row = {row, (row == "") ? "" : ", ", $sformatf("%0d cycles after it on edge %0d", offset, edges[kind][offset])};
            misses++;
          end
        if (row != "")
          fail($sformatf("first beat after the 12th core edge for grants after a packet of kind '%s': %s",
                         kinds[kind], row));
      end
      $display("%s: %0d of %0d grants had their first beat after the 12th core edge",
               NAME, misses, run_kinds.size() * OFFSETS);
    endtask

    // A grant sampled 0 to 9 grant cycles after the last beat of the MAC
    // PDU before it, with the status packets of the grants before it in
    // progress. The grant before waited in the grant FIFO behind one more,
    // so the trimmer ends it and re-arms just ahead of the new grant. The
    // new grant finds the grant FIFO empty, the trimmer idle and the output
    // free, so every one is held to the 12 core edges.
    task run_grant_end_latency();
      plan_t p;
      int late;
      int late_max;
      int late_gap;
      int gap_max[int];
      p = basic_plan(pick(0, num_channels - 1), 16, 8);
      p.level = 0;
      p.pbr = 0;
      p.bucket = 0;
      configure_channel(p);
      pdu_ready_percent = 100;
      wait_idle("grant end set-up");
      late = 0;
      late_max = 0;
      late_gap = 0;

      for (int trial = 0; trial < 160; trial++) begin
        int waited;
        int edges;
        int gap;
        longint last_beat;
        longint sampled;
        realtime target;
        repeat (pick(2, 6))
          if (fits(p.channel, 12))
            void'(send_sdu(p.channel, pick(1, 12)));
        wait_idle("grant end fill");
        tick(int'(PUBLISH_MARGIN) + 8);

        // Two grants back to back, the second behind the first in the FIFO
        // and in every other trial of one beat
        push_grant(pick(13, 40));
        push_grant((trial % 2 == 0) ? pick(13, 16) : pick(13, 40));

        // The last beat of the second shows a cycle before it transfers
        waited = 0;
        while (!(grant_queue.size() == 0 && !grant_presenting && pending_grants.size() == 1
                 && pdu_valid === 1'b1 && pdu_last === 1'b1 && pdu_kind === 1'b0)) begin
          tick();
          count_wait("grant end pair", waited);
        end
        last_beat = cycle + 1;

        // The grant edge in the core cycle `trial / 2 % 10` after that beat, or
        // the first one after it, with the grant driven on the falling edge
        // before it
        target = grant_edge_time + grant_period;
        while (cycle_at(target) < last_beat + trial / 2 % 10 || target - grant_half <= $realtime)
          target += grant_period;
        if (target - grant_period + 0.05 > $realtime)
          #(target - grant_period + 0.05 - $realtime);
        push_grant(pick(13, 40));
        waited = 0;
        while (grant_queue.size() > 0 || grant_presenting) begin
          tick();
          count_wait("grant end grant", waited);
        end
        sampled = pending_grants[$].g0_cycle;
        wait_idle("grant end grant");
        edges = int'(mac_first_cycle - sampled);
        gap = int'(sampled - last_beat);
        if (!gap_max.exists(gap) || edges > gap_max[gap])
          gap_max[gap] = edges;
        if (edges > 12) begin
          late++;
          if (edges > late_max) begin
            late_max = edges;
            late_gap = gap;
          end
        end
        if (verbose)
          $display("grant_end_latency: grant sampled %0d core cycles after the last beat before it, first beat on core edge %0d",
                   gap, edges);
      end
      foreach (gap_max[gap])
        $display("grant_end_latency: grants sampled %2d core cycles after the last beat before them, first beat on core edge %0d at the latest",
                 gap, gap_max[gap]);
      if (late > 0)
        fail($sformatf("first beat after the 12th core edge for %0d grants that followed the end of a grant, the latest on edge %0d for a grant %0d cycles after the last beat before it",
                       late, late_max, late_gap));
    endtask

    // A grant that finds the block idle, with a PDU of 1 to 9 bytes on the
    // first channel in LCP order and one of 100 to 300 bytes on the next,
    // held to the 12 core edges. The next channel has no PBR step and no
    // bucket, so its Bj never rises above 0 and it is served in round two
    // only. The grant takes the short PDU whole, so the first channel
    // leaves at its first decision and the grant moves on to the next
    // channel's round-two read. In the control part that channel gets
    // credit and round one.
    task run_round_two_next_latency();
      localparam int PAIRS = 8;
      localparam string NAME = "round_two_next_latency";
      string parts[2];
      int part_trials[2];
      int late[2];
      int worst[2];
      string worst_case[2];
      int table_edges[2][2][10];
      int phases[2][10];
      parts = '{"next channel in round two", "next channel in round one"};
      part_trials = '{18, 9};
      late = '{0, 0};
      worst = '{0, 0};
      worst_case = '{"", ""};
      foreach (table_edges[part, side, size])
        table_edges[part][side][size] = 0;
      foreach (phases[part, bin])
        phases[part][bin] = 0;

      for (int pair = 0; pair < PAIRS; pair++) begin
        plan_t first;
        plan_t second;
        int list[$];
        int low;
        int high;
        int side;

        // Channels at both ends first, then at random, the next channel
        // above the first in even pairs and below it in odd ones
        if (pair > 0)
          retire_channels();
        channel_list(2, list);
        low = (list[0] < list[1]) ? list[0] : list[1];
        high = (list[0] < list[1]) ? list[1] : list[0];
        if (pair < 2) begin
          low = 0;
          high = num_channels - 1;
        end
        side = pair % 2;
        first = basic_plan(side ? high : low, 16, 8);
        first.level = 0;
        first.pbr = 2000;
        first.bucket = 4000;
        second = basic_plan(side ? low : high, 16, 8);
        second.level = 1;
        second.pbr = 0;
        second.bucket = 0;
        configure_channel(first);
        configure_channel(second);
        pdu_ready_percent = 100;
        wait_idle("round two next set-up");

        for (int part = 0; part < 2; part++) begin
          if (part == 1) begin
            second.pbr = 2000;
            second.bucket = 4000;
            send_config(second.channel, plan_settings(second, 1));
            plans[second.channel] = second;
            wait_idle("round two next credit");

            // Round two left the second channel's Bj below 0, so grants
            // without data raise it above 0 before the first measured grant
            while (model.channel[second.channel].bj <= 0) begin
              push_grant(40);
              wait_idle("round two next credit");
            end
          end

          for (int trial = 0; trial < part_trials[part]; trial++) begin
            grant_record_t g;
            int waited;
            int sdu;
            int bytes;
            int phase;
            int edges;
            sdu = trial % 9 + 1;
            bytes = pick(40, 300);
            phase = (trial + 3 * pair) % 10;
            void'(send_sdu(first.channel, sdu));
            void'(send_sdu(second.channel, pick(100, 300)));
            wait_idle("round two next fill");

            // Published, then 45 quiet cycles
            tick(int'(PUBLISH_MARGIN) + 45);

            push_grant(bytes, 0, phase);
            waited = 0;
            while (grant_queue.size() > 0 || grant_presenting) begin
              tick();
              count_wait("round two next grant", waited);
            end
            g = pending_grants[$];
            if (pending_grants.size() != 1 || g.behind_status)
              fail($sformatf("bench fault: the grant of %0d bytes found %0d grants pending or a status packet in progress",
                             bytes, pending_grants.size() - 1));
            wait_idle("round two next grant");
            edges = int'(mac_first_cycle - g.g0_cycle);
            phases[part][int'($floor(g.phase * 10.0)) % 10]++;
            if (edges > table_edges[part][side][sdu])
              table_edges[part][side][sdu] = edges;
            if (edges > 12)
              late[part]++;
            if (edges > worst[part]) begin
              worst[part] = edges;
              worst_case[part] = $sformatf("SDU of %0d bytes on channel %0d, next channel %0d, grant of %0d bytes at phase %0.3f",
                                           sdu, first.channel, second.channel, bytes, g.phase);
            end
            if (verbose)
              $display("%s: %s, channels %0d and %0d, SDU of %0d bytes, grant of %0d bytes at phase %0.3f, first beat on core edge %0d",
                       NAME, parts[part], first.channel, second.channel, sdu, bytes, g.phase, edges);

            // The rest of the cut PDU
            if (model.channel[first.channel].pdus.size() + model.channel[second.channel].pdus.size() > 0) begin
              push_grant(320);
              wait_idle("round two next drain");
            end
            if (model.channel[first.channel].pdus.size() + model.channel[second.channel].pdus.size() > 0)
              fail("bench fault: the drain grant left a PDU");
          end
        end
      end

      // Worst edge by SDU size
      for (int part = 0; part < 2; part++)
        for (int side = 0; side < 2; side++) begin
          string row;
          row = "";
          for (int sdu = 1; sdu <= 9; sdu++)
            row = {row, $sformatf(" %3d", table_edges[part][side][sdu])};
          $display("%s: %s, next channel %s, SDU of 1 to 9 bytes:%s", NAME, parts[part],
                   side ? "below" : "above", row);
        end

      for (int part = 0; part < 2; part++) begin
        int covered;
        covered = 0;
        for (int bin = 0; bin < 10; bin++)
          if (phases[part][bin] > 0)
            covered++;
        $display("%s: %s, %0d grants over %0d of 10 phase bins, %0d after the 12th core edge, the latest on edge %0d (%s)",
                 NAME, parts[part], PAIRS * part_trials[part], covered, late[part], worst[part], worst_case[part]);
        if (late[part] > 0)
          fail($sformatf("first beat after the 12th core edge for %0d of %0d grants with the %s, the latest on edge %0d (%s)",
                         late[part], PAIRS * part_trials[part], parts[part], worst[part], worst_case[part]));
      end
    endtask

    // Pairs of grants on one channel of short subPDUs (7 to 15 bytes). The
    // first grant takes one beat, which leaves the output while the trimmer
    // still re-arms from the end of that grant. The second is sampled within
    // the core cycle after that beat, and finds the grant FIFO empty, the
    // trimmer idle and no MAC PDU beat in the output, so it is held to the
    // 12 core edges. Where no grant edge falls in that cycle, the second
    // grant takes the next edge and is held the same way.
    task run_grant_end_short_latency();
      plan_t p;
      int pairs;
      int attempts;
      int late;
      int late_max;
      int next_late;
      int next_max;
      int bin_pairs[10];
      int bin_late[10];
      int edge_count[int];
      string row;
      p = basic_plan(pick(0, num_channels - 1), 16, 8);
      p.level = 0;
      p.pbr = 2000;
      p.bucket = 4000;
      p.pdcp_sn18 = 0;
      p.rlc_sn18 = 0;
      configure_channel(p);
      pdu_ready_percent = 100;
      wait_idle("short grant end set-up");
      pairs = 0;
      attempts = 0;
      late = 0;
      late_max = 0;
      next_late = 0;
      next_max = 0;
      foreach (bin_pairs[i]) begin
        bin_pairs[i] = 0;
        bin_late[i] = 0;
      end

      while (pairs < 500) begin
        int waited;
        int edges;
        int bin;
        int first_beat_subpdus;
        bit same_cycle;
        longint beat_cycle;
        longint sampled;
        realtime beat_time;
        realtime target;
        real phase;
        string broken;
        observed_subpdu_t list[$];
        attempts++;

        // Stock for a few pairs, published before the first grant. A pair
        // takes at most 56 bytes, eight subPDUs of 7 bytes.
        if (model.channel[p.channel].pdus.size() < 10) begin
          for (int i = 0; i < 40 && fits(p.channel, 9); i++)
            void'(send_sdu(p.channel, pick(1, 9)));
          wait_idle("short grant end fill");
          tick(int'(PUBLISH_MARGIN) + 8);
        end

        // The first grant, of one beat
        push_grant(pick(13, 16));
        waited = 0;
        while (!(grant_queue.size() == 0 && !grant_presenting && pending_grants.size() == 1
                 && pdu_valid === 1'b1 && pdu_kind === 1'b0 && pdu_first === 1'b1 && pdu_last === 1'b1)) begin
          tick();
          count_wait("short grant end first", waited);
        end
        beat_cycle = cycle + 1;
        beat_time = core_edge_time + core_period;

        // The second grant on the first grant edge after that beat, driven
        // on the falling grant edge before it
        target = grant_edge_time + grant_period;
        while (target <= beat_time)
          target += grant_period;
        same_cycle = cycle_at(target) == beat_cycle;
        if (target - grant_period + 0.05 > $realtime)
          #(target - grant_period + 0.05 - $realtime);
        push_grant(pick(13, 40));

        // Conditions of the 12-edge rule, one step of the time precision
        // after G0. No core edge falls that close behind a grant edge.
        #(target + 0.01 - $realtime);
        broken = "";
        if (pending_grants.size() != 1 || pending_grants[0].edge_time < target - 0.005
            || pending_grants[0].edge_time > target + 0.005)
          broken = {broken, " not the only grant in flight"};
        if (mac_active || (pdu_valid === 1'b1 && pdu_kind === 1'b0))
          broken = {broken, " a MAC PDU beat in the output"};
        if (pdu_ready !== 1'b1)
          broken = {broken, " pdu_ready low"};
        if (sdu_presenting || sdu_queue.size() > 0 || ks_presenting || ks_queue.size() > 0)
          broken = {broken, " SDU traffic"};
        if (broken != "") begin
          fail($sformatf("bench fault: second grant at %0.3f ns sampled with%s", target, broken));
          return;
        end
        sampled = pending_grants[0].g0_cycle;
        phase = (target - beat_time) / core_period;
        wait_idle("short grant end second");

        edges = int'(mac_first_cycle - sampled);
        model.parse(mac_bytes, list);
        first_beat_subpdus = 0;
        foreach (list[i])
          if (list[i].offset < 16)
            first_beat_subpdus++;
        if (verbose)
          $display("grant_end_short_latency: grant of %0d bytes at %0.3f ns, %0.2f cycles after the beat on core edge %0d, first beat on core edge %0d after it with %0d subPDUs",
                   mac_bytes.size(), target, phase, beat_cycle, edges, first_beat_subpdus);

        if (!same_cycle) begin
          if (edges > 12)
            next_late++;
          if (edges > next_max)
            next_max = edges;
          continue;
        end
        pairs++;
        bin = int'($floor(phase * 10.0));
        bin_pairs[bin]++;
        if (edge_count.exists(edges))
          edge_count[edges]++;
        else
          edge_count[edges] = 1;
        if (edges > 12) begin
          late++;
          bin_late[bin]++;
          if (edges > late_max)
            late_max = edges;

          // The first few in full, the rest in the count
          if (late <= 8)
            fail($sformatf("grant of %0d bytes sampled at %0.3f ns, %0.0f ps after the one-beat MAC PDU before it on core edge %0d: first beat on core edge %0d after G0, %0d subPDUs starting in it",
                           mac_bytes.size(), target, 1000.0 * (target - beat_time), beat_cycle, edges,
                           first_beat_subpdus));
        end
      end

      // Late grants by the tenth of the core cycle in which G0 fell
      row = "";
      for (int i = 0; i < 10; i++)
        row = {row, $sformatf(" %3d", i)};
      $display("grant_end_short_latency: %-44s%s", "G0 in tenth of the cycle after the beat", row);
      row = "";
      for (int i = 0; i < 10; i++)
        row = {row, $sformatf(" %3d", bin_pairs[i])};
      $display("grant_end_short_latency: %-44s%s", "grants", row);
      row = "";
      for (int i = 0; i < 10; i++)
        row = {row, $sformatf(" %3d", bin_late[i])};
      $display("grant_end_short_latency: %-44s%s", "first beat after the 12th core edge", row);
      row = "";
      foreach (edge_count[edges])
        row = {row, (row == "") ? "" : ", ", $sformatf("edge %0d: %0d", edges, edge_count[edges])};
      $display("grant_end_short_latency: first beats %s", row);
      $display("grant_end_short_latency: %0d of %0d grants sampled in the core cycle after the beat before were late, the latest on core edge %0d",
               late, pairs, late_max);
      $display("grant_end_short_latency: %0d of %0d grants sampled in the cycle after that were late, first beats on core edge %0d at the latest",
               next_late, attempts - pairs, next_max);
      if (late > 0)
        fail($sformatf("first beat after the 12th core edge for %0d of %0d grants sampled in the core cycle after a one-beat MAC PDU, the latest on edge %0d",
                       late, pairs, late_max));
      if (next_late > 0)
        fail($sformatf("first beat after the 12th core edge for %0d of %0d grants sampled in the second core cycle after a one-beat MAC PDU, the latest on edge %0d",
                       next_late, attempts - pairs, next_max));
    endtask

    // Settings packets beside grants on six channels. Before each packet
    // every channel but the packet's own gets data, and the packet changes
    // that empty channel's priority, its PBR step and bucket, or nothing.
    // In every third trial the packet's channel has data too, and the
    // packet also gives it a new LCID. Each grant, of up to 1500 bytes, is
    // sampled 0 to 12 core cycles after its packet. The trimmer lets a
    // grant start at once after a packet that leaves its armed choice as it
    // is, so the model checks the subPDU order and the underrun flag of
    // every grant, and the grants within 12 core edges are counted.
    task run_settings_beside_grants();
      int list[$];
      int quick;
      int total;
      channel_list(6, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        p.level = pick(0, 15);
        p.pbr = chance(30) ? 0 : pick(50, 600);
        p.bucket = p.pbr * pick(1, 4);
        configure_channel(p);
      end
      pdu_ready_percent = 100;
      wait_idle("settings beside grants set-up");
      quick = 0;
      total = 0;

      for (int trial = 0; trial < 120; trial++) begin
        int c;
        int edges;
        longint packet;
        longint sampled;
        plan_t p;
        c = list[trial % list.size()];
        push_grant(2500);
        wait_idle("settings beside grants drain");
        foreach (list[i])
          if (list[i] != c || trial % 3 == 2)
            repeat (pick(1, 2))
              if (fits(list[i], 120))
                void'(send_sdu(list[i], pick(1, 120)));
        wait_idle("settings beside grants fill");
        tick(int'(PUBLISH_MARGIN) + 8);

        p = plans[c];
        if (trial % 3 == 2)
          p.lcid = take_lcid();
        case (pick(0, 3))
          0, 1: p.level = pick(0, 15);
          2: begin
            p.pbr = chance(40) ? 0 : pick(50, 600);
            p.bucket = p.pbr * pick(1, 4);
          end
          default: ;
        endcase
        packet_then_grant(c, plan_settings(p, 1), pick(100, 1500), pick(0, 12), packet, sampled);
        plans[c] = p;
        wait_idle("settings beside grants grant");
        edges = int'(mac_first_cycle - sampled);
        total++;
        if (edges <= 12)
          quick++;
        if (verbose)
          $display("settings_beside_grants: grant %0d cycles after the packet, first beat on core edge %0d",
                   sampled - packet, edges);
      end
      $display("settings_beside_grants: %0d of %0d grants had their first beat within 12 core edges",
               quick, total);
    endtask

    // Settings packets for one of three channels with PDUs loaded, each
    // changing its LCID, its polling or its PBR step with credit and cap
    // kept, and a grant 0 to 6 cycles after it. The packet's channel is the
    // first, second or third in the order, so that the new fields meet the
    // visit and both queued reads. Every grant is checked against the
    // model: the new PBR step decides how far a channel goes in round one,
    // byte polling shows within a channel's PDUs and in a cut segment.
    // Before each packet a grant with a small bucket limits every Bj, and
    // one kind of packet moves the bucket of a channel held at its cap.
    task run_settings_loaded_fields();
      int list[$];
      plan_t chans[3];
      int quick;
      int total;
      channel_list(3, list);
      for (int i = 0; i < 3; i++) begin
        chans[i] = basic_plan(list[i], 32, 16);
        chans[i].level = 4 * i + pick(0, 3);
        chans[i].pbr = pick(40, 120);
        chans[i].bucket = 30000;
        configure_channel(chans[i]);
      end
      pdu_ready_percent = 100;
      wait_idle("loaded fields set-up");
      quick = 0;
      total = 0;

      for (int trial = 0; trial < 72; trial++) begin
        longint packet;
        longint sampled;
        int edges;
        int t;
        int kind;
        int bytes;
        // Bj held to a few hundred bytes by a small bucket for one grant,
        // so that the PBR step decides how far each channel goes
        t = trial % 3;
        kind = (trial / 3) % 4;
        for (int i = 0; i < 3; i++) begin
          plan_t low;
          low = chans[i];
          low.bucket = pick(100, 400);
          send_config(low.channel, plan_settings(low, 1));
          plans[low.channel] = low;
          if (i == t && kind == 3)
            chans[i].bucket = low.bucket;
        end
        wait_idle("loaded fields small bucket");
        push_grant(pick(20, 60));
        wait_idle("loaded fields cap");
        // The packet's channel keeps its small bucket for kind 3
        for (int i = 0; i < 3; i++)
          if (i != t || kind != 3) begin
            send_config(chans[i].channel, plan_settings(chans[i], 1));
            plans[chans[i].channel] = chans[i];
          end
        for (int i = 0; i < 3; i++)
          repeat (pick(2, 4))
            if (fits(chans[i].channel, 150))
              void'(send_sdu(chans[i].channel, pick(20, 150)));
        wait_idle("loaded fields fill");
        tick(int'(PUBLISH_MARGIN) + 8);

        case (kind)
          0: chans[t].pbr = (chans[t].pbr > 300) ? pick(40, 120) : pick(600, 1500);
          1: begin
            chans[t].poll_pdu = chance(40) ? 0 : pick(1, 4);
            chans[t].poll_byte = chance(25) ? 0 : pick(60, 400);
          end
          2: begin
            chans[t].lcid = take_lcid();
            chans[t].pbr = (chans[t].pbr > 300) ? pick(40, 120) : pick(600, 1500);
            chans[t].poll_byte = chance(25) ? 0 : pick(60, 400);
          end
          default: begin
            // Bj stays at the cap, which moves
            chans[t].bucket = pick(40, chans[t].bucket + chans[t].pbr);
          end
        endcase
        // A poll change of the first channel meets a cut of its first PDU
        if (kind == 1 && t == 0)
          bytes = pick(30, 160);
        else
          bytes = chance(40) ? pick(40, 300) : pick(300, 2000);
        packet_then_grant(chans[t].channel, plan_settings(chans[t], 1), bytes, pick(0, 6), packet, sampled);
        plans[chans[t].channel] = chans[t];
        wait_idle("loaded fields grant");
        if (kind == 3) begin
          chans[t].bucket = 30000;
          send_config(chans[t].channel, plan_settings(chans[t], 1));
          plans[chans[t].channel] = chans[t];
        end
        wait_idle("loaded fields bucket back");
        edges = int'(mac_first_cycle - sampled);
        total++;
        if (edges <= 12)
          quick++;
        if (verbose)
          $display("settings_loaded_fields: grant %0d cycles after the packet, first beat on core edge %0d",
                   sampled - packet, edges);

        // Drain the channels
        push_grant(20000);
        wait_idle("loaded fields drain");
      end
      $display("settings_loaded_fields: %0d of %0d grants had their first beat within 12 core edges",
               quick, total);
    endtask

    // Credit of an empty channel ahead of the channel with data turned on
    // and off by settings packets, with a grant 0 to 6 cycles after each.
    // The model decides every grant's underrun from the packet's credit,
    // and the status packets' flag is held to it.
    task run_credit_flip_underrun();
      int list[$];
      plan_t empty;
      plan_t data;
      int flags;
      channel_list(2, list);
      empty = basic_plan(list[0], 16, 8);
      empty.level = pick(0, 3);
      empty.pbr = 0;
      empty.bucket = 0;
      data = basic_plan(list[1], 16, 8);
      data.level = pick(8, 11);
      data.pbr = 2000;
      data.bucket = 30000;
      configure_channel(empty);
      configure_channel(data);
      pdu_ready_percent = 100;
      wait_idle("credit flip set-up");
      flags = 0;

      for (int trial = 0; trial < 42; trial++) begin
        longint packet;
        longint sampled;
        void'(send_sdu(data.channel, pick(1, 200)));
        wait_idle("credit flip fill");
        tick(int'(PUBLISH_MARGIN) + 8);
        if (empty.pbr == 0) begin
          empty.pbr = pick(100, 600);
          empty.bucket = empty.pbr * 2;
          flags++;
        end else begin
          empty.pbr = 0;
          empty.bucket = 0;
        end
        packet_then_grant(empty.channel, plan_settings(empty, 1), pick(20, 300), (trial / 2) % 7, packet, sampled);
        plans[empty.channel] = empty;
        wait_idle("credit flip grant");
        if (model.channel[data.channel].pdus.size() > 0) begin
          push_grant(20000);
          wait_idle("credit flip drain");
        end
      end
      $display("credit_flip_underrun: %0d grants after a packet that gave the empty channel credit", flags);
    endtask

    // A channel with data and no credit ahead of a second channel with
    // data, disabled and enabled again by settings packets that keep
    // everything else, with a grant 0 to 6 cycles after each. A disabled
    // channel takes no part in the grant however much it holds.
    task run_enable_flip_staged();
      int list[$];
      plan_t flip;
      plan_t data;
      channel_list(2, list);
      flip = basic_plan(list[0], 16, 8);
      flip.level = pick(0, 3);
      flip.pbr = 0;
      flip.bucket = 0;
      data = basic_plan(list[1], 16, 8);
      data.level = pick(8, 11);
      data.pbr = 2000;
      data.bucket = 30000;
      configure_channel(flip);
      configure_channel(data);
      pdu_ready_percent = 100;
      wait_idle("enable flip set-up");
      for (int trial = 0; trial < 42; trial++) begin
        longint packet;
        longint sampled;
        bit enable;
        enable = trial % 2;
        if (!enable)
          repeat (pick(1, 3))
            if (fits(flip.channel, 120))
              void'(send_sdu(flip.channel, pick(1, 120)));
        repeat (pick(1, 2))
          if (fits(data.channel, 120))
            void'(send_sdu(data.channel, pick(1, 120)));
        wait_idle("enable flip fill");
        tick(int'(PUBLISH_MARGIN) + 8);
        packet_then_grant(flip.channel, plan_settings(flip, enable), pick(60, 600), (trial / 2) % 7, packet, sampled);
        plans[flip.channel] = flip;
        wait_idle("enable flip grant");
        if (model.channel[data.channel].pdus.size() > 0 || (enable && model.channel[flip.channel].pdus.size() > 0)) begin
          push_grant(20000);
          wait_idle("enable flip drain");
        end
      end
    endtask

    // A settings packet for the first channel, which holds several PDUs,
    // 2 to 17 cycles after a packet that makes the trimmer reload (a
    // priority change of the second channel, which holds data too), so
    // that it meets the reload at every step: the read of the first channel
    // on its way to the visit among them. Every grant is checked against
    // the model.
    task run_settings_during_reload();
      int list[$];
      plan_t first;
      plan_t second;
      channel_list(2, list);
      first = basic_plan(list[0], 32, 16);
      first.level = pick(0, 3);
      first.pbr = 4000;
      first.bucket = 30000;
      second = basic_plan(list[1], 32, 16);
      second.level = pick(8, 11);
      second.pbr = 4000;
      second.bucket = 30000;
      configure_channel(first);
      configure_channel(second);
      pdu_ready_percent = 100;
      wait_idle("during reload set-up");
      for (int trial = 0; trial < 64; trial++) begin
        int waited;
        int level;
        repeat (pick(2, 4))
          if (fits(first.channel, 150))
            void'(send_sdu(first.channel, pick(20, 150)));
        repeat (pick(1, 2))
          if (fits(second.channel, 150))
            void'(send_sdu(second.channel, pick(20, 150)));
        wait_idle("during reload fill");
        tick(int'(PUBLISH_MARGIN) + 8);
        do level = pick(8, 11); while (level == second.level);
        second.level = level;
        config_cycle = -1;
        send_config(second.channel, plan_settings(second, 1));
        plans[second.channel] = second;
        waited = 0;
        while (config_cycle < 0) begin
          tick();
          count_wait("during reload first packet", waited);
        end
        tick(trial % 16);
        first.lcid = take_lcid();
        first.poll_pdu = chance(50) ? 0 : pick(1, 3);
        first.poll_byte = chance(50) ? 0 : pick(60, 300);
        config_cycle = -1;
        send_config(first.channel, plan_settings(first, 1));
        plans[first.channel] = first;
        waited = 0;
        while (config_cycle < 0) begin
          tick();
          count_wait("during reload second packet", waited);
        end
        tick(pick(0, 3));
        push_grant(pick(100, 1200));
        wait_idle("during reload grant");
        push_grant(20000);
        wait_idle("during reload drain");
      end
    endtask

    // +seed=n gives the stimulus of a run another start
    function void reseed();
      int seed;
      if ($value$plusargs("seed=%d", seed))
        stimulus = new(64'h9e37_79b9_7f4a_7c15 + 64'h0000_0100_0000_01b3 * seed);
    endfunction

    // Bj of each data channel pinned to a few hundred bytes by one grant
    // under a small bucket and a large PBR step, which lifts a Bj left
    // below 0 by the grant before, then the settings put back, so that a
    // change of the PBR step keeps the credit and the cap
    task pin_bj(plan_t chans[$], string label);
      foreach (chans[i]) begin
        plan_t low;
        low = chans[i];
        low.pbr = 60000;
        low.bucket = pick(100, 400);
        send_config(low.channel, plan_settings(low, 1));
        plans[low.channel] = low;
      end
      wait_idle({label, " small bucket"});
      push_grant(pick(20, 60));
      wait_idle({label, " cap"});
      foreach (chans[i]) begin
        send_config(chans[i].channel, plan_settings(chans[i], 1));
        plans[chans[i].channel] = chans[i];
      end
      wait_idle({label, " bucket back"});
    endtask

    // A new LCID, PBR step, polling or group for a data channel, credit and
    // cap kept
    function void new_loaded_fields(ref plan_t p);
      case (pick(0, 2))
        0: p.pbr = (p.pbr > 300) ? pick(40, 120) : pick(600, 1500);
        1: begin
          p.poll_pdu = chance(40) ? 0 : pick(1, 4);
          p.poll_byte = chance(25) ? 0 : pick(60, 400);
        end
        default: begin
          p.lcid = take_lcid();
          p.lcg = pick(0, 7);
          p.pbr = (p.pbr > 300) ? pick(40, 120) : pick(600, 1500);
          p.poll_byte = chance(25) ? 0 : pick(60, 400);
        end
      endcase
    endfunction

    // Two packets four cycles apart, as soon as ingress takes the second of
    // a pair, then a grant 0 to 6 cycles after the second. Three channels
    // with data; an empty channel ahead of them whose credit the packets
    // turn on and off; an empty channel behind them that the packets move
    // among the levels behind the data; a disabled channel for geometry.
    // Each packet is one of these kinds, and the two may be for the same
    // channel. Every grant is checked against the model, and the grants
    // after a pair that the trimmer claims to keep its armed choice through
    // (all but a credit change after a priority move) are held to 12 core
    // edges.
    task run_settings_pair_loaded();
      localparam int KINDS = 4;
      string kinds[KINDS];
      int list[$];
      plan_t chans[$];
      plan_t ahead;
      plan_t behind;
      int disabled;
      int checked;
      int late;
      reseed();
      kinds = '{"loaded fields of a data channel", "credit flip of the empty channel ahead",
                "priority move behind the data", "geometry of a disabled channel"};
      channel_list(6, list);
      for (int i = 0; i < 3; i++) begin
        plan_t p;
        p = basic_plan(list[i], 32, 16);
        p.level = 2 + 3 * i + pick(0, 2);
        p.pbr = pick(40, 120);
        p.bucket = 30000;
        configure_channel(p);
        chans.push_back(p);
      end
      ahead = basic_plan(list[3], 16, 8);
      ahead.level = pick(0, 1);
      ahead.pbr = 0;
      ahead.bucket = 0;
      configure_channel(ahead);
      behind = basic_plan(list[4], 16, 8);
      behind.level = pick(12, 15);
      configure_channel(behind);
      disabled = list[5];
      pdu_ready_percent = 100;
      wait_idle("pair set-up");
      checked = 0;
      late = 0;

      for (int trial = 0; trial < 64; trial++) begin
        int kind[2];
        int target[2];
        int channel[2];
        logic [127:0] word[2];
        longint packet;
        longint sampled;
        int edges;
        int level;
        bit claimed;
        pin_bj(chans, "pair");
        foreach (chans[i])
          repeat (pick(2, 4))
            if (fits(chans[i].channel, 150))
              void'(send_sdu(chans[i].channel, pick(20, 150)));
        wait_idle("pair fill");
        tick(int'(PUBLISH_MARGIN) + 8);

        kind[0] = pick(0, KINDS - 1);
        kind[1] = pick(0, KINDS - 1);
        for (int k = 0; k < 2; k++) begin
          target[k] = pick(0, 2);
          if (k == 1 && kind[0] == 0 && chance(50))
            target[1] = target[0];
          case (kind[k])
            0: begin
              new_loaded_fields(chans[target[k]]);
              channel[k] = chans[target[k]].channel;
              word[k] = plan_settings(chans[target[k]], 1);
            end
            1: begin
              if (ahead.pbr == 0) begin
                ahead.pbr = pick(100, 600);
                ahead.bucket = ahead.pbr * pick(1, 3);
              end else begin
                ahead.pbr = 0;
                ahead.bucket = 0;
              end
              channel[k] = ahead.channel;
              word[k] = plan_settings(ahead, 1);
            end
            2: begin
              do level = pick(12, 15); while (level == behind.level);
              behind.level = level;
              channel[k] = behind.channel;
              word[k] = plan_settings(behind, 1);
            end
            default: begin
              channel[k] = disabled;
              word[k] = geometry_word(0, 0, 0, 0, 0);
            end
          endcase
        end
        claimed = !(kind[0] == 2 && kind[1] == 1);
        packet_then_grant(channel[1], word[1], chance(40) ? pick(40, 300) : pick(300, 2000),
                          pick(0, 6), packet, sampled, channel[0], word[0]);
        foreach (chans[i])
          plans[chans[i].channel] = chans[i];
        plans[ahead.channel] = ahead;
        plans[behind.channel] = behind;
        wait_idle("pair grant");
        edges = int'(mac_first_cycle - sampled);
        if (verbose)
          $display("settings_pair_loaded: %s then %s, grant %0d cycles after, first beat on core edge %0d",
                   kinds[kind[0]], kinds[kind[1]], sampled - packet, edges);
        if (claimed) begin
          checked++;
          if (edges > 12) begin
            late++;
            fail($sformatf("first beat on core edge %0d for a grant %0d cycles after a pair '%s' then '%s'",
                           edges, sampled - packet, kinds[kind[0]], kinds[kind[1]]));
          end
        end
        push_grant(20000);
        wait_idle("pair drain");
      end
      $display("settings_pair_loaded: %0d of %0d held grants had their first beat after the 12th core edge",
               late, checked);
    endtask

    // A settings packet 0 to 9 cycles after the last beat of a grant, then
    // a grant 0 to 4 cycles after the packet. The packet gives a data
    // channel new loaded fields, or turns the credit of the empty channel
    // ahead on or off. Every grant and status packet is checked against the
    // model. The bench sends settings only once the MAC PDU before has
    // ended, by which time the trimmer has re-armed after the grant, so the
    // packets meet the loads of the reload rather than the wait for it.
    task run_settings_after_grant_end();
      int list[$];
      plan_t chans[$];
      plan_t ahead;
      reseed();
      channel_list(4, list);
      for (int i = 0; i < 3; i++) begin
        plan_t p;
        p = basic_plan(list[i], 32, 16);
        p.level = 2 + 3 * i + pick(0, 2);
        p.pbr = pick(40, 120);
        p.bucket = 30000;
        configure_channel(p);
        chans.push_back(p);
      end
      ahead = basic_plan(list[3], 16, 8);
      ahead.level = pick(0, 1);
      ahead.pbr = 0;
      ahead.bucket = 0;
      configure_channel(ahead);
      pdu_ready_percent = 100;
      wait_idle("after end set-up");

      for (int trial = 0; trial < 60; trial++) begin
        int waited;
        int c;
        int t;
        int lcg;
        longint last_beat;
        pin_bj(chans, "after end");
        foreach (chans[i])
          repeat (pick(2, 4))
            if (fits(chans[i].channel, 150))
              void'(send_sdu(chans[i].channel, pick(20, 150)));
        wait_idle("after end fill");
        tick(int'(PUBLISH_MARGIN) + 8);

        // A grant that leaves data in every channel
        push_grant(pick(20, 120));
        waited = 0;
        while (!(grant_queue.size() == 0 && !grant_presenting && pending_grants.size() == 1
                 && pdu_valid === 1'b1 && pdu_last === 1'b1 && pdu_kind === 1'b0)) begin
          tick();
          count_wait("after end grant", waited);
        end
        last_beat = cycle + 1;
        while (cycle < last_beat + trial % 10)
          tick();
        t = pick(0, 2);
        if (trial % 2 == 0) begin
          // The group stays: the model moves a channel's bytes to its new
          // group as the packet transfers, before the status packet of the
          // grant before has gone out
          lcg = chans[t].lcg;
          new_loaded_fields(chans[t]);
          chans[t].lcg = lcg;
          c = chans[t].channel;
          config_cycle = -1;
          send_config(c, plan_settings(chans[t], 1));
          plans[c] = chans[t];
        end else begin
          if (ahead.pbr == 0) begin
            ahead.pbr = pick(100, 600);
            ahead.bucket = ahead.pbr * 2;
          end else begin
            ahead.pbr = 0;
            ahead.bucket = 0;
          end
          c = ahead.channel;
          config_cycle = -1;
          send_config(c, plan_settings(ahead, 1));
          plans[c] = ahead;
        end
        waited = 0;
        while (config_cycle < 0) begin
          tick();
          count_wait("after end packet", waited);
        end
        tick(pick(0, 4));
        push_grant(chance(40) ? pick(40, 300) : pick(300, 2000));
        wait_idle("after end second grant");
        push_grant(20000);
        wait_idle("after end drain");
      end
    endtask

    // An SDU for the packet's channel queued just ahead of the packet, so
    // that its publish lands a few cycles before or after the packet: the
    // first data channel (the visit), the second (a queued read), or the
    // empty channel ahead, whose credit the packet turns on or off as it
    // gets its first PDU. A grant 0 to 6 cycles after the packet. Every
    // grant and status packet is checked against the model.
    task run_settings_publish_race();
      int list[$];
      plan_t chans[$];
      plan_t ahead;
      reseed();
      channel_list(4, list);
      for (int i = 0; i < 3; i++) begin
        plan_t p;
        p = basic_plan(list[i], 32, 16);
        p.level = 2 + 3 * i + pick(0, 2);
        p.pbr = pick(40, 120);
        p.bucket = 30000;
        configure_channel(p);
        chans.push_back(p);
      end
      ahead = basic_plan(list[3], 32, 16);
      ahead.level = pick(0, 1);
      ahead.pbr = 0;
      ahead.bucket = 0;
      configure_channel(ahead);
      pdu_ready_percent = 100;
      wait_idle("publish race set-up");

      for (int trial = 0; trial < 60; trial++) begin
        int waited;
        int t;
        int c;
        logic [127:0] word;
        pin_bj(chans, "publish race");
        foreach (chans[i])
          repeat (pick(1, 3))
            if (fits(chans[i].channel, 150))
              void'(send_sdu(chans[i].channel, pick(20, 150)));
        wait_idle("publish race fill");
        tick(int'(PUBLISH_MARGIN) + 8);

        t = trial % 3;
        if (t < 2) begin
          new_loaded_fields(chans[t]);
          c = chans[t].channel;
          word = plan_settings(chans[t], 1);
        end else begin
          if (ahead.pbr == 0) begin
            ahead.pbr = pick(100, 600);
            ahead.bucket = ahead.pbr * 2;
          end else begin
            ahead.pbr = 0;
            ahead.bucket = 0;
          end
          c = ahead.channel;
          word = plan_settings(ahead, 1);
        end
        if (fits(c, 200))
          void'(send_sdu(c, pick(1, 200)));
        config_cycle = -1;
        send_config(c, word);
        if (t < 2)
          plans[c] = chans[t];
        else
          plans[c] = ahead;
        waited = 0;
        while (config_cycle < 0) begin
          tick();
          count_wait("publish race packet", waited);
        end
        tick(pick(0, 6));
        push_grant(chance(40) ? pick(40, 300) : pick(300, 2000));
        wait_idle("publish race grant");
        push_grant(20000);
        wait_idle("publish race drain");
      end
    endtask

    // Random settings of six channels, one to three packets at a time as
    // fast as ingress takes them, each with new fields of any kind (LCID,
    // group, PBR step, bucket, polling, priority, enable) or geometry for a
    // disabled channel, with SDUs queued before them, and a grant 0 to 6
    // cycles after the last. Every grant and status packet is checked
    // against the model.
    task run_settings_random_mix();
      int list[$];
      plan_t chans[$];
      int disabled;
      reseed();
      channel_list(7, list);
      for (int i = 0; i < 6; i++) begin
        plan_t p;
        p = basic_plan(list[i], 24, 12);
        p.level = pick(0, 15);
        p.pbr = chance(20) ? 0 : pick(20, 2000);
        p.bucket = chance(10) ? 0 : p.pbr * pick(1, 4) + pick(0, 500);
        configure_channel(p);
        chans.push_back(p);
      end
      disabled = list[6];
      pdu_ready_percent = 100;
      wait_idle("random mix set-up");

      for (int trial = 0; trial < 150; trial++) begin
        int waited;
        int count;
        foreach (chans[i])
          if (chans[i].channel % 3 != trial % 3 || chance(30))
            repeat (pick(0, 3))
              if (fits(chans[i].channel, 200))
                void'(send_sdu(chans[i].channel, pick(1, 200)));
        if (chance(50)) begin
          wait_idle("random mix fill");
          tick(pick(0, int'(PUBLISH_MARGIN) + 8));
        end
        count = pick(1, 3);
        config_cycle = -1;
        for (int k = 0; k < count; k++) begin
          int t;
          t = pick(0, 5);
          if (chance(8)) begin
            send_config(disabled, geometry_word(0, 0, 0, 0, 0));
          end else begin
            case (pick(0, 9))
              0: chans[t].lcid = take_lcid();
              1: chans[t].lcg = pick(0, 7);
              2, 3: chans[t].pbr = chance(15) ? 0 : pick(20, 2000);
              4, 5: chans[t].bucket = chance(10) ? 0 : pick(1, 6000);
              6: begin
                chans[t].poll_pdu = chance(40) ? 0 : pick(1, 4);
                chans[t].poll_byte = chance(30) ? 0 : pick(30, 600);
              end
              7: chans[t].level = pick(0, 15);
              default: ;
            endcase
            // Now and then a channel is off for a while
            send_config(chans[t].channel, plan_settings(chans[t], !chance(10)));
          end
        end
        waited = 0;
        while (sdu_queue.size() > 0 || sdu_presenting) begin
          tick();
          count_wait("random mix packets", waited);
        end
        foreach (chans[i])
          plans[chans[i].channel] = chans[i];
        tick(pick(0, 6));
        push_grant(chance(40) ? pick(20, 300) : pick(300, 3000));
        wait_idle("random mix grant");
        // Channels left off are turned on again
        foreach (chans[i])
          if (!model.channel[chans[i].channel].enable)
            send_config(chans[i].channel, plan_settings(chans[i], 1));
        wait_idle("random mix enable");
        if (trial % 10 == 9) begin
          push_grant(30000);
          wait_idle("random mix drain");
        end
      end
    endtask

    // A PDU for a channel with nothing staged, ahead of the data and with
    // credit, then a chain of 30 settings packets as fast as ingress takes
    // them, each for the channel with data (a new LCID), or with behind set
    // for an empty channel behind the data (a new PBR step, credit kept).
    // A grant is sampled 0 to 3 cycles after the last packet, more than 100
    // cycles after the new PDU was stored, so the model holds the grant to
    // visit that channel first.
    task run_settings_chain_publish(bit to_behind);
      int list[$];
      plan_t data;
      plan_t fresh;
      plan_t behind;
      reseed();
      channel_list(3, list);
      data = basic_plan(list[0], 32, 16);
      data.level = 8;
      data.pbr = 4000;
      data.bucket = 30000;
      fresh = basic_plan(list[1], 32, 16);
      fresh.level = 2;
      fresh.pbr = 4000;
      fresh.bucket = 30000;
      behind = basic_plan(list[2], 16, 8);
      behind.level = 14;
      behind.pbr = 500;
      behind.bucket = 30000;
      configure_channel(data);
      configure_channel(fresh);
      configure_channel(behind);
      pdu_ready_percent = 100;
      wait_idle("chain set-up");
      // Bj of every channel well above 0
      push_grant(20);
      wait_idle("chain growth");

      for (int trial = 0; trial < 24; trial++) begin
        int waited;
        longint first_packet;
        repeat (pick(2, 4))
          if (fits(data.channel, 150))
            void'(send_sdu(data.channel, pick(20, 150)));
        wait_idle("chain fill");
        tick(int'(PUBLISH_MARGIN) + 8);
        void'(send_sdu(fresh.channel, pick(1, 12)));
        for (int k = 0; k < 30; k++) begin
          if (!to_behind) begin
            data.lcid = take_lcid();
            send_config(data.channel, plan_settings(data, 1));
          end else begin
            behind.pbr = (behind.pbr == 500) ? 700 : 500;
            send_config(behind.channel, plan_settings(behind, 1));
          end
        end
        first_packet = -1;
        waited = 0;
        while (sdu_queue.size() > 0 || sdu_presenting) begin
          tick();
          if (first_packet < 0 && config_cycle >= 0)
            first_packet = config_cycle;
          count_wait("chain packets", waited);
        end
        plans[data.channel] = data;
        plans[behind.channel] = behind;
        tick(pick(0, 3));
        if (verbose)
          $display("settings_chain_publish: trial %0d, packets from cycle %0d to %0d, grant pushed at cycle %0d",
                   trial, first_packet, config_cycle, cycle);
        push_grant(pick(200, 400));
        wait_idle("chain grant");
        push_grant(20000);
        wait_idle("chain drain");
      end
    endtask

    // A one-beat SDU for the first channel in LCP order, a settings packet
    // that the trimmer lets pass 5 to 8 cycles after the beat, and a grant
    // sampled 9 to 11 cycles after the beat, which is certain to see the
    // new PDU and must start with it. The second channel holds a PDU stored
    // long before, the third is empty and the fourth stays disabled.
    // +no_packet keeps the timing and leaves the packets out.
    task run_settings_publish_margin();
      localparam int KINDS = 5;
      localparam int TRIALS = 3;
      localparam int FIRST_DELAY = 5;
      localparam int DELAYS = 4;
      localparam int FIRST_GAP = 9;
      localparam int GAPS = 3;
      string kinds[KINDS];
      plan_t first;
      plan_t loaded;
      plan_t empty;
      int disabled;
      int list[$];
      bit no_packet;
      int misses[KINDS][DELAYS][GAPS];
      int missed;
      int total;
      string row;
      kinds = '{"new LCID of the loaded channel",
                "new polling of the loaded channel",
                "new PBR step of the empty channel",
                "new priority of the empty channel, kept behind",
                "geometry for a disabled channel"};
      reseed();
      no_packet = $test$plusargs("no_packet");
      foreach (misses[k, d, g])
        misses[k][d][g] = 0;

      // Channels
      channel_list(4, list);
      first = basic_plan(list[0], 16, 8);
      first.level = 0;
      first.pbr = 3000;
      first.bucket = 6000;
      first.pdcp_sn18 = 0;
      first.rlc_sn18 = 0;
      loaded = basic_plan(list[1], 16, 8);
      loaded.level = 1;
      loaded.pbr = 3000;
      loaded.bucket = 6000;
      loaded.pdcp_sn18 = 0;
      loaded.rlc_sn18 = 0;
      empty = basic_plan(list[2], 16, 8);
      empty.level = 4;
      empty.pbr = 3000;
      empty.bucket = 6000;
      disabled = list[3];
      configure_channel(first);
      configure_channel(loaded);
      configure_channel(empty);
      pdu_ready_percent = 100;
      wait_idle("publish margin set-up");

      for (int trial = 0; trial < TRIALS; trial++)
        for (int kind = 0; kind < KINDS; kind++)
          for (int delay = FIRST_DELAY; delay < FIRST_DELAY + DELAYS; delay++)
            for (int gap = FIRST_GAP; gap < FIRST_GAP + GAPS; gap++) begin
              plan_t next_loaded;
              plan_t next_empty;
              int channel;
              int level;
              int lcid;
              int bytes;
              int length;
              int waited;
              logic [127:0] word;
              realtime target;
              longint sampled_plan;
              longint beat_plan;
              longint sampled;
              ulpa_pdu pdu;
              observed_subpdu_t found[$];

              void'(send_sdu(loaded.channel, 96));
              wait_idle("publish margin fill");
              tick(int'(PUBLISH_MARGIN) + 8);

              // The packet
              next_loaded = loaded;
              next_empty = empty;
              case (kind)
                0: begin
                  do lcid = take_lcid(); while (lcid == first.lcid || lcid == empty.lcid || lcid == loaded.lcid);
                  next_loaded.lcid = lcid;
                end
                1: begin
                  next_loaded.poll_pdu = (loaded.poll_pdu == 0) ? pick(1, 4) : 0;
                  next_loaded.poll_byte = (loaded.poll_byte == 0) ? pick(60, 400) : 0;
                end
                2: next_empty.pbr = (empty.pbr == 3000) ? pick(100, 2000) : 3000;
                3: begin
                  do level = pick(2, 15); while (level == empty.level);
                  next_empty.level = level;
                end
                default: ;
              endcase
              case (kind)
                0, 1: begin
                  channel = loaded.channel;
                  word = plan_settings(next_loaded, 1);
                end
                2, 3: begin
                  channel = empty.channel;
                  word = plan_settings(next_empty, 1);
                end
                default: begin
                  // A ring of no lines overlaps no other ring
                  channel = disabled;
                  word = geometry_word(0, 0, 0, 0, pick(0, 4095));
                end
              endcase
              bytes = 233 + pick(-8, 8);
              length = pick(1, 12);

              // The grant edge is chosen first, and the beat and the packet
              // are queued one edge ahead of their planned cycles
              target = grant_edge_time + grant_period;
              while (cycle_at(target) < cycle + gap + 3)
                target += grant_period;
              sampled_plan = cycle_at(target);
              beat_plan = sampled_plan - gap;
              config_cycle = -1;
              fork
                begin
                  while (cycle < beat_plan - 1)
                    tick();
                  void'(send_sdu(first.channel, length));
                  while (cycle < beat_plan + delay - 1)
                    tick();
                  if (!no_packet)
                    send_config(channel, word);
                end
                begin
                  #(target - grant_period + 0.05 - $realtime);
                  push_grant(bytes);
                end
              join
              waited = 0;
              while (pending_grants.size() == 0) begin
                tick();
                count_wait("publish margin grant", waited);
              end
              sampled = pending_grants[0].g0_cycle;
              if (model.channel[first.channel].pdus.size() != 1) begin
                fail($sformatf("bench fault: channel %0d holds %0d PDUs at the grant, planned 1",
                               first.channel, model.channel[first.channel].pdus.size()));
                return;
              end
              pdu = model.channel[first.channel].pdus[0];
              if (pdu.stored_cycle != beat_plan || sampled != sampled_plan
                  || config_cycle != (no_packet ? -1 : beat_plan + delay))
                fail($sformatf("bench fault: beat at cycle %0d, packet at %0d and grant at %0d, planned %0d, %0d and %0d",
                               pdu.stored_cycle, config_cycle, sampled, beat_plan,
                               no_packet ? -1 : beat_plan + delay, sampled_plan));
              if (!no_packet) begin
                loaded = next_loaded;
                empty = next_empty;
                plans[loaded.channel] = loaded;
                plans[empty.channel] = empty;
              end
              wait_idle("publish margin grant");

              // The new PDU must lead the MAC PDU
              model.parse(mac_bytes, found);
              if (found.size() == 0 || found[0].lcid != first.lcid || found[0].sn != pdu.rlc_sn) begin
                misses[kind][delay - FIRST_DELAY][gap - FIRST_GAP]++;
                if (verbose || misses[kind][delay - FIRST_DELAY][gap - FIRST_GAP] == 1)
                  $display("settings_publish_margin: %s %0d cycles after the beat, grant of %0d bytes sampled %0d cycles after it: first subPDU %s, not channel %0d's PDU (LCID %0d, SN %0d)",
                           kinds[kind], delay, bytes, gap,
                           (found.size() == 0) ? "none" : $sformatf("LCID %0d SN %0d", found[0].lcid, found[0].sn),
                           first.channel, first.lcid, pdu.rlc_sn);
              end
              margin_drain('{first.channel, loaded.channel});
            end

      // Misses by packet cycle and grant cycle after the beat
      row = "";
      for (int delay = FIRST_DELAY; delay < FIRST_DELAY + DELAYS; delay++)
        for (int gap = FIRST_GAP; gap < FIRST_GAP + GAPS; gap++)
          row = {row, $sformatf(" %5s", $sformatf("%0d/%0d", delay, gap))};
      $display("settings_publish_margin: %-46s%s", "misses, packet/grant cycles after the beat", row);
      missed = 0;
      total = 0;
      foreach (kinds[kind]) begin
        string timings;
        int count;
        row = "";
        timings = "";
        count = 0;
        for (int d = 0; d < DELAYS; d++)
          for (int g = 0; g < GAPS; g++) begin
            row = {row, $sformatf(" %5s", $sformatf("%0d/%0d", misses[kind][d][g], TRIALS))};
            count += misses[kind][d][g];
            if (misses[kind][d][g] > 0)
              timings = {timings, (timings == "") ? "" : ", ",
                         $sformatf("%0d/%0d", FIRST_DELAY + d, FIRST_GAP + g)};
          end
        $display("settings_publish_margin: %-46s%s", kinds[kind], row);
        if (count > 0)
          fail($sformatf("%0d of %0d grants sampled 9 to 11 cycles after a one-beat SDU to channel %0d left its PDU out after a packet of kind '%s'%s, at packet/grant cycles %s",
                         count, TRIALS * DELAYS * GAPS, first.channel, kinds[kind],
                         no_packet ? " (packet left out)" : "", timings));
        missed += count;
        total += TRIALS * DELAYS * GAPS;
      end
      $display("settings_publish_margin: %0d of %0d grants left out the PDU that they were certain to see%s",
               missed, total, no_packet ? ", packets left out" : "");
    endtask

    task run_status();
      int waited;
      int list[$];
      longint requests;
      longint earlier;
      channel_list(6, list);
      foreach (list[i])
        configure_channel(basic_plan(list[i], 32, 16));
      wait_sdu_queue();

      // Requests and grants at every offset, with a hesitant encoder
      requests_merge = 1;
      requests = 0;
      earlier = status_seen - grants_completed;
      pdu_ready_percent = 75;
      for (int round = 0; round < 30; round++) begin
        fill(list, 1, 20, 600);
        wait_idle("status fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        request_status();
        requests++;
        tick(round % 26);
        push_grant(pick(16, 900));
        if (round % 3 == 0) begin
          tick(pick(0, 20));
          request_status();
          requests++;
        end
        wait_idle("status round");
        tick(80);
      end
      if (status_seen - grants_completed - earlier < 1 || status_seen - grants_completed - earlier > requests)
        fail($sformatf("%0d status packets for %0d grants and %0d requests",
                       status_seen - earlier, grants_completed, requests));
      status_expected = status_seen;
      requests_merge = 0;
      checkpoint("status interleaved");

      // Requests while a grant's packet waits behind its MAC PDU are merged
      for (int round = 0; round < 4; round++) begin
        fill(list, 4, 200, 600);
        wait_idle("status merge fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        pdu_ready_percent = 100;
        earlier = status_seen;
        push_grant(3000);
        waited = 0;
        while (!mac_active) begin
          tick();
          count_wait("MAC PDU start", waited);
        end
        tick(40);
        requests_merge = 1;
        repeat (3)
          request_status();
        wait_idle("status merge");
        tick(60);
        requests_merge = 0;
        if (status_seen - earlier != 1)
          fail($sformatf("grant and three requests during its MAC PDU gave %0d status packets, expected 1",
                         status_seen - earlier));
        status_expected = status_seen;
      end
      checkpoint("status merge");
    endtask

    // Throughput runs. Every subPDU in their checked MAC PDUs is 16 bytes or
    // more, so each ready cycle from the first beat to the last must carry a
    // beat.

    function int subpdu_bytes(int length);
      return mac_subheader_bytes(length) + length;
    endfunction

    function int ring_tail(int channel);
      return int'(model.channel[channel].lines_allocated % (8 * plans[channel].ring_units));
    endfunction

    // Grant that cuts a lone head PDU so that `keep` of its data bytes stay
    function int cut_leaving(int unsent, int header, int keep);
      for (int subheader = 2; subheader <= 3; subheader++) begin
        int bytes;
        int data_bytes;
        int chosen;
        bytes = subheader + header + unsent - keep;
        if (decide(bytes, unsent, header, data_bytes, chosen) == CUT && data_bytes == unsent - keep)
          return bytes;
      end
      fail($sformatf("bench fault: no grant cuts %0d bytes down to %0d", unsent, keep));
      return 1;
    endfunction

    // Round r of the rest sweep: the rest's byte offset in its line, its
    // line's bank, and the banks of the lines on either side, counted from it
    function void rest_targets(int round, output int offset, output int rest_bank,
                               output int before_step, output int after_step);
      offset = (round / 8) % 16;
      before_step = round % 8;
      after_step = (round + offset) % 8;
      rest_bank = (offset + 3 * (round % 8)) % 8;
    endfunction

    // The smallest cuts. A grant whose space after the last whole PDU is
    // one byte under the subheader, the segment header and 8 data bytes
    // still gets a cut segment of 7 data bytes, and 1 data byte is cut at
    // the edge of the space. Where the model has the padding rule, both are
    // padding instead.
    task run_cut_seven_bytes();
      int list[$];
      int datas[$];
      channel_list(3, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], (i == 0) ? 8 : 32, 8);
        p.level = i;
        p.rlc_sn18 = (i == 2);
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
      end
      wait_sdu_queue();
      pdu_ready_percent = 100;

      datas = '{7, 1};
      for (int target = 1; target < 3; target++) begin
        for (int segment = 0; segment < 2; segment++)
          for (int after_take = 0; after_take < 2; after_take++)
            foreach (datas[k])
              small_cut(list[0], list[target], segment, after_take, datas[k]);
        push_grant(20000);
        wait_idle("small cut drain");
      end
    endtask

    // One grant that leaves `data` bytes for a cut of the target's head PDU,
    // after a whole PDU of the front channel when after_take is set
    task small_cut(int front, int target, bit segment, bit after_take, int data);
      ulpa_channel state;
      observed_subpdu_t found[$];
      int header;
      int ahead;
      int space;
      int length;
      string label;

      // A head PDU far longer than the grant, fresh or already cut once
      state = model.channel[target];
      if (state.pdus.size() == 0 || (state.segment_offset > 0) != segment
          || state.pdus[0].rlc_sdu.size() - state.segment_offset < 400) begin
        if (state.pdus.size() > 0) begin
          push_grant(20000);
          wait_idle("small cut empty");
        end
        void'(send_sdu(target, 1400));
        wait_idle("small cut fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        if (segment) begin
          push_grant(300);
          wait_idle("small cut first segment");
        end
      end

      ahead = 0;
      if (after_take) begin
        length = 20 + 3 * data;
        void'(send_sdu(front, length));
        wait_idle("small cut front fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        ahead = subpdu_bytes(pdu_length(length, plans[front].pdcp_sn18, plans[front].rlc_sn18));
      end
      header = rlc_header_bytes(plans[target].rlc_sn18) + (segment ? 2 : 0);
      space = 2 + header + data;
      label = $sformatf("cut of %0d data bytes behind a %0d-byte header%s", data, header,
                        after_take ? " after a take" : "");
      push_grant(ahead + space);
      wait_idle(label);

      // The tail of the MAC PDU: the cut segment, or padding
      model.parse(mac_bytes, found);
      if (mac_bytes.size() != ahead + space)
        fail($sformatf("%s: MAC PDU of %0d bytes, expected %0d", label, mac_bytes.size(), ahead + space));
      else if (PADDING_RULE && (found.size() != int'(after_take) || mac_bytes[ahead] != PADDING_SUBHEADER))
        fail($sformatf("%s: %0d subPDUs and byte %0d = %02h, expected padding there", label,
                       found.size(), ahead, mac_bytes[ahead]));
      else if (!PADDING_RULE && (found.size() != int'(after_take) + 1 || found[$].offset != ahead
                                 || found[$].lcid != plans[target].lcid || found[$].length != header + data))
        fail($sformatf("%s: %0d subPDUs, the last at byte %0d with LCID %0d and L %0d, expected a segment at byte %0d with LCID %0d and L %0d",
                       label, found.size(), found.size() ? found[$].offset : -1,
                       found.size() ? found[$].lcid : -1, found.size() ? found[$].length : -1,
                       ahead, plans[target].lcid, header + data));
      else if (!PADDING_RULE && found[$].si != (segment ? 3 : 1))
        fail($sformatf("%s: SI %0d, expected %0d", label, found[$].si, segment ? 3 : 1));
    endtask

    // Two channels of 16-byte subPDUs for the hand-back runs. The first has
    // priority 0 and a bucket for a few PDUs a grant (40 bytes for three),
    // and the second takes what is left of the grant.
    task handback_channels(int first_bucket, output plan_t first, output plan_t second);
      int list[$];
      channel_list(2, list);
      first = basic_plan(list[0], 16, 8);
      second = basic_plan(list[1], 16, 8);
      first.level = 0;
      second.level = 1;
      first.pbr = 1000;
      first.bucket = first_bucket;
      second.pbr = 60000;
      second.bucket = 600000;
      first.pdcp_sn18 = 0;
      first.rlc_sn18 = 0;
      second.pdcp_sn18 = 0;
      second.rlc_sn18 = 0;
      configure_channel(first);
      configure_channel(second);
      wait_sdu_queue();
      pdu_ready_percent = 100;
    endtask

    task handback_fill(plan_t first, plan_t second, int count);
      while (model.channel[first.channel].pdus.size() + pending_descs[first.channel] < count)
        void'(send_sdu(first.channel, 10));
      while (model.channel[second.channel].pdus.size() + pending_descs[second.channel] < count)
        void'(send_sdu(second.channel, 10));
      wait_idle("hand-back fill");
      tick(int'(PUBLISH_MARGIN) + 4);
    endtask

    // Three grants of 80 bytes queued back to back, each taking three PDUs
    // of the first channel and two of the second. The second grant starts
    // in the cycle after the first channel is loaded for it, so the channel
    // is left while its own descriptor fetch is on its way, and the third
    // grant comes close behind that commit.
    task run_handback_in_flight();
      plan_t first;
      plan_t second;
      handback_channels(40, first, second);
      for (int round = 0; round < 4; round++) begin
        handback_fill(first, second, 40);
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        repeat (3)
          push_grant(80);
        wait_idle("hand-back grants");
        check_bubbles = 0;
        bubble_note = "";
      end
      $display("handback_in_flight: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // Grants of 80, 80, 64, 80 and 80 bytes queued back to back. The fourth
    // one leaves the second channel with every length it holds for it, one
    // cycle after a run-ahead table fetch for that channel was issued. Only
    // the fifth MAC PDU is checked, as the third one has a bubble of its own
    // from the first channel.
    task run_return_after_handback();
      plan_t first;
      plan_t second;
      handback_channels(40, first, second);
      for (int round = 0; round < 3; round++) begin
        longint done;
        handback_fill(first, second, 40);
        done = grants_completed;
        push_grant(80);
        push_grant(80);
        push_grant(64);
        push_grant(80);

        // The fifth waits for room in the grant FIFO
        while (grants_completed < done + 1)
          tick();
        push_grant(80);
        while (grants_completed < done + 4)
          tick();
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        wait_idle("hand-back grants");
        check_bubbles = 0;
        bubble_note = "";
      end
      $display("return_after_handback: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // The second channel is loaded for the next grant when its first PDU is
    // published, and nine more are published while the trimmer holds it.
    // The grant, well after, takes two PDUs of the first channel, whose
    // bucket holds 26 bytes, and four of the second.
    task run_publish_after_load();
      plan_t first;
      plan_t second;
      handback_channels(26, first, second);
      for (int round = 0; round < 4; round++) begin
        while (model.channel[first.channel].pdus.size() + pending_descs[first.channel] < 20)
          void'(send_sdu(first.channel, 10));
        wait_idle("publish after load fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        void'(send_sdu(second.channel, 10));
        wait_idle("publish after load first");
        tick(40);
        repeat (9)
          void'(send_sdu(second.channel, 10));
        wait_idle("publish after load rest");
        tick(int'(PUBLISH_MARGIN) + 4);
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        push_grant(96);
        wait_idle("publish after load grant");
        check_bubbles = 0;
        bubble_note = "";
        push_grant(20000);
        wait_idle("publish after load drain");
      end
      $display("publish_after_load: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // Two channels with 12-bit SNs, of which a grant takes one PDU each in
    // round one
    function void configure_pair(int list[$]);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        p.level = i;
        p.pdcp_sn18 = 0;
        p.rlc_sn18 = 0;
        p.pbr = 60000;
        p.bucket = 1;
        configure_channel(p);
      end
    endfunction

    // Grants that move on to a channel whose run-ahead table was fetched
    // before. A grant that takes one PDU of each of two channels in round
    // one leaves the second channel's table short, which starts the
    // block's first table fetch. Once that fetch has ended, publishes go
    // straight into the table again, so later grants find the channel's
    // lengths there when they move on to it, and their MAC PDUs have no
    // bubble.
    task run_table_refill();
      int list[$];
      channel_list(2, list);
      configure_pair(list);
      wait_sdu_queue();
      pdu_ready_percent = 100;

      // The fetch: a PDU of each, then six and a cut of the first
      repeat (12)
        void'(send_sdu(list[0], 40));
      repeat (6)
        void'(send_sdu(list[1], 60));
      wait_idle("table refill fill");
      tick(int'(PUBLISH_MARGIN) + 4);
      push_grant(7 * subpdu_bytes(pdu_length(40, 0, 0)) + subpdu_bytes(pdu_length(60, 0, 0)) + 20);
      wait_idle("table refill fetch");
      push_grant(20000);
      wait_idle("table refill drain");

      // Grants that empty both channels. The head subPDU stays under 64
      // bytes, because behind a longer one the block has time to read the
      // second channel's lengths after the move, and a table left empty
      // would not show.
      for (int round = 0; round < 8; round++) begin
        int bytes;
        int length;
        length = 40 + 2 * round;
        void'(send_sdu(list[0], length));
        bytes = subpdu_bytes(pdu_length(length, 0, 0)) + round % 3;
        foreach (list[i])
          repeat (2 - i) begin
            length = pick(20, 80);
            void'(send_sdu(list[i], length));
            bytes += subpdu_bytes(pdu_length(length, 0, 0));
          end
        wait_idle("table refill data");
        tick(int'(PUBLISH_MARGIN) + 4);
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        push_grant(bytes);
        wait_idle("table refill grant");
        check_bubbles = 0;
        bubble_note = "";
        foreach (list[i])
          if (model.channel[list[i]].pdus.size() != 0)
            fail($sformatf("bench fault: the grant of round %0d left a PDU on channel %0d", round, list[i]));
      end
      $display("table_refill: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // A grant that takes the first channel's only PDU and one of the second
    // channel in round one, then comes back to the second channel in round
    // two. The trimmer reads that channel again only after its round-one
    // commit, so behind PDUs this short the output waits one cycle. The run
    // fails on the RTL and stays out of the directed runs and the sign-off
    // bench, as a listed weakness.
    task run_round_two_return();
      int list[$];
      channel_list(2, list);
      configure_pair(list);
      wait_sdu_queue();
      pdu_ready_percent = 100;
      for (int round = 0; round < 5; round++) begin
        int length;
        length = 14 + 2 * round;
        void'(send_sdu(list[0], 40));
        repeat (2)
          void'(send_sdu(list[1], length));
        wait_idle("round two return data");
        tick(int'(PUBLISH_MARGIN) + 4);
        bubble_note = $sformatf(" with second-channel SDUs of %0d bytes", length);
        check_bubbles = 1;
        push_grant(subpdu_bytes(pdu_length(40, 0, 0)) + 2 * subpdu_bytes(pdu_length(length, 0, 0)));
        wait_idle("round two return grant");
        check_bubbles = 0;
        bubble_note = "";
      end
      $display("round_two_return: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // Grants that switch into a channel whose head is the rest of a PDU cut
    // by an earlier grant. The rest has a PDU of its own channel behind it,
    // so it stands inside the MAC PDU. The first resting channel has credit
    // and follows one to three channels of one PDU each in round one, so
    // its read waits in the queue, moves up in it or goes straight to its
    // head. The second has spent its bucket on the cut and follows a
    // channel that takes one PDU in round one and two or three in round
    // two, so its read reaches the queue one or two cycles before the
    // switch. The sweep puts the rest at every byte of a beat, with rest
    // lengths whose subPDUs end at different bytes, and every subPDU is 16
    // bytes or more. Bubbles are counted for each case and fail the run at
    // the end, so that one run gives every count.
    // Round one's cases and round two's are separate runs, since a
    // metal-only change mends the first alone.
    task run_switch_cut_rest(int first, int last);
      int list[$];
      int fronts[$];
      int resting[2];
      int rests[$];
      int bubbles[2][3];
      string first_seen[2][3];
      int grants;
      channel_list(5, list);
      for (int i = 0; i < 5; i++) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        p.level = i;
        p.pdcp_sn18 = 0;
        p.rlc_sn18 = 0;
        p.pbr = (i == 4) ? 1 : 60000;
        p.bucket = (i == 3) ? 600000 : 1;
        configure_channel(p);
        if (i < 3)
          fronts.push_back(list[i]);
      end
      resting[0] = list[3];
      resting[1] = list[4];
      wait_sdu_queue();
      pdu_ready_percent = 100;

      rests = '{10, 13, 17, 24, 33};
      grants = 0;
      foreach (bubbles[round, step]) begin
        bubbles[round][step] = 0;
        first_seen[round][step] = "";
      end
      for (int round = first; round <= last; round++)
        for (int step = 0; step < 3 - round; step++)
          foreach (rests[k])
            for (int position = 0; position < 16; position++) begin
              int channel;
              int unsent;
              int ahead;
              int bytes;
              int counted;
              channel = resting[round];

              // The rest: a PDU cut down to its last rests[k] data bytes
              void'(send_sdu(channel, rests[k] + 20));
              wait_idle("cut rest fill");
              tick(int'(PUBLISH_MARGIN) + 4);
              unsent = pdu_length(rests[k] + 20, 0, 0) - rlc_header_bytes(0);
              push_grant(cut_leaving(unsent, rlc_header_bytes(0), rests[k]));
              wait_idle("cut rest cut");
              if (model.channel[channel].pdus.size() != 1
                  || model.channel[channel].pdus[0].rlc_sdu.size() - model.channel[channel].segment_offset != rests[k])
                fail($sformatf("bench fault: the cut did not leave a rest of %0d bytes", rests[k]));

              // PDUs ahead of the rest: a first one whose subPDU puts the
              // rest at `position` in its beat, then 16-byte subPDUs
              ahead = round ? step + 2 : step;
              void'(send_sdu(fronts[0], 10 + position));
              for (int i = 1; i <= ahead; i++)
                void'(send_sdu(fronts[round ? 0 : i], 10));
              void'(send_sdu(channel, 20));
              wait_idle("cut rest neighbours");
              tick(int'(PUBLISH_MARGIN) + 4);

              bytes = 16 + position + 16 * ahead + 6 + rests[k] + subpdu_bytes(pdu_length(20, 0, 0));
              counted = bubble_pdus;
              push_grant(bytes);
              wait_idle("cut rest grant");
              if (bubble_pdus > counted && first_seen[round][step] == "")
                first_seen[round][step] = $sformatf("a rest of %0d data bytes at byte %0d of its beat",
                                                    rests[k], position);
              bubbles[round][step] += bubble_pdus - counted;
              grants++;
              foreach (list[i])
                if (model.channel[list[i]].pdus.size() != 0)
                  fail($sformatf("bench fault: the grant of %0d bytes left a PDU on channel %0d", bytes, list[i]));
            end

      for (int round = first; round <= last; round++)
        for (int step = 0; step < 3 - round; step++) begin
          string label;
          label = round ? $sformatf("round two behind %0d PDUs of one channel in round two", step + 2)
                        : $sformatf("round one behind channels of one PDU each, %0d of them", step + 1);
          $display("switch_cut_rest: %s: %0d of %0d MAC PDUs with a bubble", label, bubbles[round][step],
                   16 * rests.size());
          if (bubbles[round][step] > 0)
            fail($sformatf("switch into a cut rest in %s: %0d of %0d MAC PDUs with every subPDU 16 bytes or more had a bubble, the first with %s",
                           label, bubbles[round][step], 16 * rests.size(), first_seen[round][step]));
        end
      $display("switch_cut_rest: %0d MAC PDUs with a bubble and no subPDU under 16 bytes in %0d grants",
               bubble_pdus, grants);
    endtask

    // Scratch pattern of short subPDUs and queued grants. Six channels of
    // mixed priority and bucket take SDUs of 1 to 600 bytes, most of them
    // short, while up to four grants are in flight and pdu_ready is high 95%
    // of the time. Every bubble inside a MAC PDU is classified, and the run
    // fails on one that the specification does not allow. +seed=n changes
    // the stimulus, +pdus=n the number of MAC PDUs, and +strict=reason
    // withdraws one allowance.
    function int scratch_sdu_length();
      int roll;
      roll = pick(0, 99);
      if (roll < 40)
        return pick(1, 9);
      if (roll < 60)
        return pick(10, 24);
      if (roll < 90)
        return pick(25, 160);
      return pick(161, 600);
    endfunction

    function int scratch_grant_bytes();
      int roll;
      roll = grants.pick(0, 99);
      if (roll < 30)
        return grants.pick(8, 48);
      if (roll < 70)
        return grants.pick(49, 160);
      if (roll < 95)
        return grants.pick(161, 400);
      return grants.pick(401, 1200);
    endfunction

    // Bytes that the grants in flight have not claimed yet
    function longint scratch_unclaimed(int list[$]);
      longint total;
      total = 0;
      foreach (list[i])
        total += model.channel[list[i]].stored_bytes(cycle);
      foreach (pending_grants[i])
        total -= pending_grants[i].bytes;
      foreach (grant_queue[i])
        total -= grant_queue[i].bytes;
      return total;
    endfunction

    task scratch_sdus(int list[$], longint target);
      while (grants_completed < target) begin
        if (sdu_queue.size() < 6) begin
          int c;
          int length;
          c = list[pick(0, list.size() - 1)];
          length = scratch_sdu_length();
          if (fits(c, length))
            void'(send_sdu(c, length));
        end
        tick();
      end
    endtask

    // Grants wait for data, except one in eight, so that most MAC PDUs
    // carry subPDUs and not padding
    task scratch_grants(int list[$], longint target);
      longint sent;
      sent = grants_completed + pending_grants.size();
      while (sent < target) begin
        if (pending_grants.size() + grant_queue.size() + int'(grant_presenting) < 4) begin
          int bytes;
          bytes = scratch_grant_bytes();
          while (scratch_unclaimed(list) < bytes && !grants.chance(12))
            grant_tick();
          push_grant(bytes, grants.pick(0, 2));
          sent++;
        end
        grant_tick();
      end
    endtask

    task run_scratch_bubbles();
      int seed;
      int target;
      int list[$];
      string strict;
      string reasons[$];
      longint done;

      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      target = 1200;
      void'($value$plusargs("pdus=%d", target));
      if ($value$plusargs("strict=%s", strict))
        scratch_strict[strict] = 1;
      stimulus = new(64'h9e37_79b9_7f4a_7c15 + 64'h0000_0100_0000_01b3 * seed);
      drivers = new(64'h2545_f491_4f6c_dd1d + 64'h0000_0100_0000_01b3 * seed);
      grants = new(64'hd1b5_4a32_d192_ed03 + 64'h0000_0100_0000_01b3 * seed);

      channel_list(6, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 32, 16);
        p.level = pick(0, 3);
        if (i % 2 == 0) begin
          p.pbr = pick(20, 120);
          p.bucket = p.pbr * pick(1, 3);
        end else begin
          p.pbr = 60000;
          p.bucket = 600000;
        end
        configure_channel(p);
      end
      wait_sdu_queue();
      sdu_valid_percent = 100;
      ks_valid_percent = 100;
      pdu_ready_percent = 95;

      // Some data ahead of the first grants
      repeat (40)
        void'(send_sdu(list[pick(0, list.size() - 1)], scratch_sdu_length()));
      wait_sdu_queue();

      scratch_active = 1;
      done = grants_completed;
      for (int phase = 0; phase < 4; phase++) begin
        longint target_now;
        target_now = done + (target * (phase + 1)) / 4;
        fork
          scratch_sdus(list, target_now);
          scratch_grants(list, target_now);
        join
        checkpoint($sformatf("scratch phase %0d", phase));
      end
      scratch_active = 0;

      $display("SCRATCH seed %0d", seed);
      $display("SCRATCH mac_pdus %0d", scratch_pdus);
      $display("SCRATCH pdus_with_bubble %0d", scratch_bubble_pdus);
      $display("SCRATCH bubbles %0d", scratch_bubbles);
      reasons = '{"beat_end", "short_not_lone", "lone_not_ahead"};
      foreach (reasons[i])
        $display("SCRATCH allowed %s %0d%s", reasons[i],
                 scratch_allowed.exists(reasons[i]) ? scratch_allowed[reasons[i]] : 0,
                 scratch_strict.exists(reasons[i]) ? " (withdrawn by +strict)" : "");
      $display("SCRATCH disallowed %0d", scratch_disallowed);
      $display("SCRATCH pdus_with_disallowed %0d", scratch_disallowed_pdus);
      if (scratch_disallowed > 0)
        fail($sformatf("%0d bubbles in %0d of %0d MAC PDUs that the specification does not allow",
                       scratch_disallowed, scratch_disallowed_pdus, scratch_pdus));
    endtask

    // Four grants of 60 bytes queued back to back, each taking one 20-byte
    // PDU of the first channel, whose bucket takes one, and a 40-byte PDU
    // of the second. A queued grant starts as soon as its first channel is
    // loaded, and the second channel's read reaches the read queue only in
    // the cycle of the first decision, so the switch waits a cycle. The
    // first grant of each set finds both reads ready.
    task run_start_switch();
      plan_t first;
      plan_t second;
      int bytes;
      handback_channels(1, first, second);
      bytes = subpdu_bytes(pdu_length(14, 0, 0)) + subpdu_bytes(pdu_length(34, 0, 0));
      for (int round = 0; round < 6; round++) begin
        repeat (8)
          void'(send_sdu(first.channel, 14));
        repeat (8)
          void'(send_sdu(second.channel, 34));
        wait_idle("start switch fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        repeat (4)
          push_grant(bytes);
        wait_idle("start switch grants");
        check_bubbles = 0;
        bubble_note = "";
        push_grant(20000);
        wait_idle("start switch drain");
      end
      $display("start_switch: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // A grant of 80 bytes that round one fills exactly, with three 16-byte
    // subPDUs of the first channel, whose bucket takes three, and the two
    // that the second channel holds. The grant still ends in a visit of the
    // first channel in round two, whose read follows its round-one commit,
    // so the stop and the last beat come a cycle late.
    task run_round_two_end();
      plan_t first;
      plan_t second;
      handback_channels(40, first, second);
      for (int round = 0; round < 6; round++) begin
        repeat (8)
          void'(send_sdu(first.channel, 10));
        repeat (2)
          void'(send_sdu(second.channel, 10));
        wait_idle("round two end fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        push_grant(80);
        wait_idle("round two end grant");
        check_bubbles = 0;
        bubble_note = "";
        push_grant(20000);
        wait_idle("round two end drain");
      end
      $display("round_two_end: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // A segment rest of 9 data bytes behind an 18-bit RLC header and its SO
    // makes a subPDU of exactly 16 bytes. It is sent between a whole PDU of
    // a higher-priority channel and one of a lower-priority channel.
    task run_segment_rest16();
      int list[$];
      plan_t leading;
      plan_t resting;
      plan_t trailing;
      channel_list(3, list);
      leading = basic_plan(list[0], 16, 4);
      resting = basic_plan(list[1], 16, 4);
      trailing = basic_plan(list[2], 16, 4);
      leading.level = 0;
      resting.level = 1;
      trailing.level = 2;
      leading.pdcp_sn18 = 0;
      leading.rlc_sn18 = 0;
      resting.pdcp_sn18 = 1;
      resting.rlc_sn18 = 1;
      trailing.pdcp_sn18 = 0;
      trailing.rlc_sn18 = 0;
      leading.pbr = 60000;
      leading.bucket = 600000;
      resting.pbr = 60000;
      resting.bucket = 600000;
      trailing.pbr = 60000;
      trailing.bucket = 600000;
      configure_channel(leading);
      configure_channel(resting);
      configure_channel(trailing);
      wait_sdu_queue();
      pdu_ready_percent = 100;

      for (int round = 0; round < 128; round++) begin
        int offset;
        int rest_bank;
        int before_step;
        int after_step;
        int next_offset;
        int next_bank;
        int next_before;
        int next_after;
        int tail;
        int lines;
        int rest_pdu;
        int before_pdu;
        int before_bank;
        int after_pdu;
        int after_bank;
        int padding;
        rest_targets(round, offset, rest_bank, before_step, after_step);
        rest_targets(round + 1, next_offset, next_bank, next_before, next_after);

        // The rest's PDU alone, cut to its last 9 bytes
        tail = ring_tail(resting.channel);
        lines = 1 + ((rest_bank - tail - 1) % 8 + 8) % 8;
        rest_pdu = 16 * lines + offset + 9;
        void'(send_sdu(resting.channel, rest_pdu - rlc_header_bytes(1) - pdcp_header_bytes(1)));
        wait_idle("segment rest fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        push_grant(cut_leaving(rest_pdu - rlc_header_bytes(1), rlc_header_bytes(1), 9));
        wait_idle("segment rest cut");
        if (model.channel[resting.channel].pdus.size() != 1
            || model.channel[resting.channel].pdus[0].rlc_sdu.size() - model.channel[resting.channel].segment_offset != 9)
          fail("bench fault: the cut did not leave a rest of 9 bytes");

        // The PDU ahead ends in its chosen bank, and the PDU behind moves the
        // next round's first line after the rest to its bank
        tail = ring_tail(leading.channel);
        lines = 8 + ((rest_bank + before_step - tail + 1) % 8 + 8) % 8;
        before_pdu = 16 * (lines - 1) + 1 + (5 * offset + 7 * (round % 8)) % 16;
        before_bank = (tail + lines - 1) % 8;
        void'(send_sdu(leading.channel, before_pdu - rlc_header_bytes(0) - pdcp_header_bytes(0)));
        tail = ring_tail(trailing.channel);
        after_bank = tail % 8;
        lines = 8 + ((next_bank + next_after - tail) % 8 + 8) % 8;
        after_pdu = 16 * (lines - 1) + 1 + (3 * offset + 5 * (round % 8) + 4) % 16;
        void'(send_sdu(trailing.channel, after_pdu - rlc_header_bytes(0) - pdcp_header_bytes(0)));
        wait_idle("segment rest neighbours");
        tick(int'(PUBLISH_MARGIN) + 4);

        padding = (round % 4 == 0) ? 0 : 1 + (7 * round) % 30;
        bubble_note = $sformatf(" in round %0d: rest at byte %0d of its line in bank %0d, line before it in bank %0d, line after it in bank %0d",
                                round, offset, rest_bank, before_bank, after_bank);
        check_bubbles = 1;
        push_grant(subpdu_bytes(before_pdu) + 16 + subpdu_bytes(after_pdu) + padding);
        wait_idle("segment rest grant");
        check_bubbles = 0;
        bubble_note = "";
        if (model.channel[leading.channel].pdus.size() != 0 || model.channel[resting.channel].pdus.size() != 0
            || model.channel[trailing.channel].pdus.size() != 0)
          fail("bench fault: the grant did not take the three subPDUs whole");
      end
      $display("segment_rest16: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // PDUs of 16-byte subPDUs, one decision a cycle, while a PDU of the
    // channel being trimmed is published. The new SDU is offered from 8
    // cycles before the grant edge to well after the trim has ended, with
    // and without a lower-priority channel to move on to.
    task run_publish_trim();
      int list[$];
      plan_t trimmed;
      plan_t lower;
      int waited;
      channel_list(2, list);
      trimmed = basic_plan(list[0], 16, 8);
      lower = basic_plan(list[1], 16, 8);
      trimmed.level = 0;
      lower.level = 1;
      foreach (list[i]) begin
        plan_t p;
        p = (i == 0) ? trimmed : lower;
        p.pdcp_sn18 = 0;
        p.rlc_sn18 = 0;
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
      end
      wait_sdu_queue();
      pdu_ready_percent = 100;

      for (int pass = 0; pass < 2; pass++)
        for (int delay = -8; delay <= 36; delay++) begin
          int bytes;
          longint grant_cycle;
          longint sent_cycle;
          string others;
          others = (pass == 0) ? "" : " and a second channel";
          for (int k = model.channel[trimmed.channel].pdus.size(); k < 8; k++)
            void'(send_sdu(trimmed.channel, 10));
          for (int k = model.channel[lower.channel].pdus.size(); k < 6 * pass; k++)
            void'(send_sdu(lower.channel, 10));
          wait_idle("publish trim fill");
          tick(int'(PUBLISH_MARGIN) + 4);

          // Room for the new PDU too, or 16 bytes of padding if the grant misses it
          bytes = 16 * (model.channel[trimmed.channel].pdus.size() + model.channel[lower.channel].pdus.size() + 1);
          check_bubbles = 1;
          sent_cycle = -1;
          if (delay < 0) begin
            sent_cycle = cycle;
            void'(send_sdu(trimmed.channel, 10));
            tick(-delay);
          end
          push_grant(bytes);
          waited = 0;
          while (pending_grants.size() == 0) begin
            tick();
            count_wait("publish trim grant", waited);
          end
          grant_cycle = pending_grants[0].g0_cycle;
          if (delay >= 0) begin
            bubble_note = $sformatf(" with the SDU offered at cycle %0d from the grant edge%s", delay, others);
            while (cycle < grant_cycle + delay)
              tick();
            void'(send_sdu(trimmed.channel, 10));
          end else begin
            bubble_note = $sformatf(" with the SDU offered at cycle %0d from the grant edge%s",
                                    sent_cycle - grant_cycle, others);
          end
          wait_idle("publish trim grant");
          check_bubbles = 0;
          bubble_note = "";
        end
      $display("publish_trim: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // A head PDU stored shortly before its grant. The fresh channel has an
    // 18-bit RLC SN and the lower channel a 12-bit one, so in the smallest
    // space that cuts the lower head the fresh head stops the grant. One
    // byte more cuts the fresh head, and a fresh PDU of one SDU byte is
    // taken whole. The grant comes 0 to PUBLISH_MARGIN + 2 cycles after the
    // fresh SDU's last beat, alone or behind a whole PDU of the front
    // channel. The front channel is disabled while no PDU goes ahead, so
    // that the fresh channel is then first in LCP order.
    task run_publish_margin_stop();
      int list[$];
      int offsets[$];
      int counts[string];
      int first_stop;
      int last_stop;
      channel_list(3, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        p.level = i;
        p.pdcp_sn18 = 0;
        p.rlc_sn18 = (i == 1);
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
      end
      wait_sdu_queue();
      pdu_ready_percent = 100;

      for (int offset = 0; offset <= int'(PUBLISH_MARGIN) + 2; offset += (offset < 16) ? 1 : 6)
        offsets.push_back(offset);
      counts["stop"] = 0;
      counts["cut"] = 0;
      counts["take"] = 0;
      counts["missed"] = 0;
      counts["settled"] = 0;
      first_stop = -1;
      last_stop = -1;
      for (int ahead_pdu = 0; ahead_pdu < 2; ahead_pdu++) begin
        send_config(list[0], plan_settings(plans[list[0]], ahead_pdu));
        wait_sdu_queue();
        for (int kind = 0; kind < 3; kind++)
          foreach (offsets[n]) begin
            string outcome;
            int age;
            margin_case(list, ahead_pdu, kind, offsets[n], outcome, age);
            counts[outcome]++;
            if (outcome == "stop") begin
              if (first_stop < 0 || age < first_stop)
                first_stop = age;
              if (age > last_stop)
                last_stop = age;
            end
          end
      end
      margin_drain(list);

      $display("publish_margin_stop: %0d grants stopped on a head PDU stored %0d to %0d cycles before them, within the margin",
               counts["stop"], first_stop, last_stop);
      $display("publish_margin_stop: within the margin %0d cuts and %0d takes of the fresh head, %0d grants without it; %0d grants at or past the margin",
               counts["cut"], counts["take"], counts["missed"], counts["settled"]);
      if (counts["stop"] == 0)
        fail("no grant stopped on a head PDU stored within the publish margin");
    endtask

    // Every PDU of the channels taken by one grant of their exact size
    task margin_drain(int list[$]);
      int bytes;
      bytes = 0;
      foreach (list[i]) begin
        ulpa_channel c;
        c = model.channel[list[i]];
        foreach (c.pdus[k]) begin
          int offset;
          offset = (k == 0) ? c.segment_offset : 0;
          bytes += subpdu_bytes(rlc_header_bytes(c.rlc_sn18) + ((offset > 0) ? 2 : 0)
                                + c.pdus[k].rlc_sdu.size() - offset);
        end
      end
      if (bytes > 0) begin
        push_grant(bytes);
        wait_idle("margin drain");
      end
    endtask

    // One grant: kind 0 stops on the fresh head, 1 cuts it and 2 takes it,
    // where the lower head would be cut (or, at the take with the padding
    // rule, would stop)
    task margin_case(int list[$], bit ahead_pdu, int kind, int offset, output string outcome, output int age);
      observed_subpdu_t found[$];
      ulpa_pdu pdu;
      int ahead;
      int space;
      int fresh_sdu;
      int data_bytes;
      int subheader;
      int at;
      int waited;
      decision_t fresh_choice;
      decision_t lower_choice;

      margin_drain(list);
      void'(send_sdu(list[2], 100));
      ahead = 0;
      if (ahead_pdu) begin
        void'(send_sdu(list[0], 20));
        ahead = subpdu_bytes(pdu_length(20, 0, 0));
      end
      wait_idle("margin fill");
      tick(int'(PUBLISH_MARGIN) + 4);

      fresh_sdu = (kind == 2) ? 1 : 100;
      case (kind)
        0: space = 2 + rlc_header_bytes(0) + CUT_MIN_DATA;
        1: space = 2 + rlc_header_bytes(1) + CUT_MIN_DATA;
        default: space = subpdu_bytes(pdu_length(fresh_sdu, 0, 1));
      endcase
      fresh_choice = decide(space, pdu_length(fresh_sdu, 0, 1) - rlc_header_bytes(1), rlc_header_bytes(1),
                            data_bytes, subheader);
      lower_choice = decide(space, pdu_length(100, 0, 0) - rlc_header_bytes(0), rlc_header_bytes(0),
                            data_bytes, subheader);
      if (fresh_choice != decision_t'(2 - kind) || (kind == 0 && lower_choice == STOP))
        fail($sformatf("bench fault: in %0d bytes the fresh head gives %s and the lower head %s",
                       space, fresh_choice.name(), lower_choice.name()));

      // The fresh SDU, then the grant `offset` cycles after its last beat
      void'(send_sdu(list[1], fresh_sdu));
      waited = 0;
      while (model.channel[list[1]].pdus.size() == 0
             || model.channel[list[1]].pdus[$].stored_cycle == NOT_STORED) begin
        tick();
        count_wait("margin fresh SDU", waited);
      end
      pdu = model.channel[list[1]].pdus[$];
      while (cycle + 1 < pdu.stored_cycle + offset)
        tick();
      push_grant(ahead + space);
      waited = 0;
      while (pending_grants.size() == 0) begin
        tick();
        count_wait("margin grant", waited);
      end
      age = int'(pending_grants[0].g0_cycle - pdu.stored_cycle);
      wait_idle("margin grant");

      // What the grant did at the fresh channel's turn
      model.parse(mac_bytes, found);
      at = int'(ahead_pdu);
      if (age >= PUBLISH_MARGIN)
        outcome = "settled";
      else if (found.size() > at && found[at].lcid == plans[list[1]].lcid)
        outcome = (found[at].si == 0) ? "take" : "cut";
      else if (kind == 0 && found.size() == at && mac_bytes.size() > ahead && mac_bytes[ahead] == PADDING_SUBHEADER)
        outcome = "stop";
      else
        outcome = "missed";
      if (verbose || outcome == "stop")
        $display("publish_margin_stop: grant of %0d bytes %0d cycles after the fresh SDU's last beat%s: %s",
                 ahead + space, age, ahead_pdu ? " behind a whole PDU" : "", outcome);
    endtask

    // One channel of long PDUs and more grants than the output drains: twelve
    // on consecutive clk_grant cycles into a stalled output, then bursts of
    // three every 90 to 110 core cycles while the fabric keeps the channel
    // filled. Every grant lost to a full FIFO is judged by judge_fifo_loss.
    task run_grant_fifo_marks();
      int list[$];
      plan_t p;
      int bytes;
      bit bursting;

      channel_list(1, list);
      p = basic_plan(list[0], 250, 120);
      p.pbr = 60000;
      p.bucket = 600000;
      configure_channel(p);
      wait_sdu_queue();
      for (int k = 0; k < 40; k++) begin
        int length;
        length = pick(200, 900);
        if (!fits(p.channel, length))
          fail($sformatf("bench fault: PDU %0d of the fill finds no room", k));
        void'(send_sdu(p.channel, length));
      end
      wait_idle("grant FIFO fill");
      tick(int'(PUBLISH_MARGIN) + 4);

      // One grant starts, four wait and seven are lost
      fifo_room_check = 1;
      pdu_ready_percent = 0;
      bytes = 2500;
      repeat (12)
        push_grant(bytes++, 0, -1, 0, 1);
      while (grant_queue.size() > 0 || grant_presenting)
        grant_tick();
      grant_tick(40);
      pdu_ready_percent = 100;

      bursting = 1;
      fork
        begin
          for (int burst = 0; burst < 20; burst++) begin
            repeat (3)
              push_grant(bytes++, 0, -1, 0, 1);
            tick(grants.pick(90, 110));
          end
          bursting = 0;
        end
        while (bursting) begin
          int length;
          length = pick(200, 900);
          if (sdu_queue.size() < 8 && fits(p.channel, length))
            void'(send_sdu(p.channel, length));
          tick();
        end
      join
      wait_idle("grant bursts");

      $display("grant_fifo_marks: %0d grants, %0d MAC PDUs, %0d lost to a full FIFO and judged, %0d of them with three grants ahead",
               bytes - 2500, grants_surviving, fifo_losses_judged, fifo_losses_three);
      if (fifo_losses_judged == 0)
        fail("bench fault: no grant found the grant FIFO full");
    endtask

    // Grants of 50 bytes with no SDU traffic and pdu_ready high in every
    // other cycle, in both phases. The SDUs give segments of long PDUs,
    // several whole PDUs a grant, or subPDUs of 16 to 18 bytes, and the
    // spacing of the grants is swept so that a grant finds the channels
    // just after the previous one has taken from them.
    task run_half_ready();
      int list[$];
      int low[3];
      int high[3];
      channel_list(3, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 32, 16);
        p.level = i;
        p.pdcp_sn18 = 0;
        p.rlc_sn18 = 0;
        configure_channel(p);
      end
      wait_sdu_queue();
      low = '{30, 10, 10};
      high = '{400, 44, 12};

      for (int phase = 0; phase < 2; phase++)
        for (int round = 0; round < 16; round++) begin
          int sizes;
          int gap;
          sizes = (round < 2) ? round : 2 - round % 2;
          gap = 5 + round % 8;
          push_grant(20000);
          wait_idle("half ready drain");
          foreach (list[i])
            repeat (8)
              if (fits(list[i], high[sizes]))
                void'(send_sdu(list[i], pick(low[sizes], high[sizes])));
          wait_idle("half ready fill");
          tick(int'(PUBLISH_MARGIN) + 4);
          ready_alternate = 1;
          ready_phase = phase;
          check_bubbles = 1;
          bubble_note = $sformatf(" with pdu_ready in phase %0d and grants %0d grant cycles apart", phase, gap);
          repeat (8)
            push_grant(50, gap);
          wait_idle("half ready grants");
          check_bubbles = 0;
          bubble_note = "";
          ready_alternate = 0;
        end
      $display("half_ready: %0d MAC PDUs with a bubble and no subPDU under 16 bytes", bubble_pdus);
    endtask

    // Short subPDUs of 7 to 15 bytes, each alone between two subPDUs of 16
    // bytes or more, at every byte of the beat. Channels alternate long and
    // short in priority order. A short subPDU is a whole PDU or a segment
    // rest, and the long subPDU ahead of it is sized to place it; in every
    // third round the long ones after the first are rests too, with their
    // data at various bytes of the ring line. Rests are cut lowest priority
    // first, so that each cut ends its grant ahead of the rests already made.
    task run_short_between();
      localparam int SLOTS = 7;
      localparam int CHANNELS = 2 * SLOTS + 1;
      int list[$];
      int cases[$];
      int round;
      channel_list(CHANNELS, list);
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 4, 2);
        p.level = i;
        if (i % 2 == 1) begin
          p.rlc_sn18 = (i / 2) % 2;
          p.pdcp_sn18 = (i / 4) % 2;
        end
        p.pbr = 60000;
        p.bucket = 600000;
        configure_channel(p);
      end
      wait_sdu_queue();
      pdu_ready_percent = 100;

      // Cases by kind (1 for a rest), size and byte in the beat
      for (int offset = 0; offset < 16; offset++)
        for (int size = 7; size < 16; size++)
          for (int rest = 0; rest < 2; rest++)
            cases.push_back((rest << 8) | (size << 4) | offset);

      round = 0;
      while (cases.size() > 0) begin
        int slot_case[SLOTS];
        int sizes[CHANNELS];
        int rests[CHANNELS];
        int position;
        int padding;

        // Each slot takes the first case that its header sizes allow
        for (int slot = 0; slot < SLOTS; slot++) begin
          int c;
          int rlc;
          int pdcp;
          c = list[2 * slot + 1];
          rlc = rlc_header_bytes(plans[c].rlc_sn18);
          pdcp = pdcp_header_bytes(plans[c].pdcp_sn18);
          slot_case[slot] = -1;
          foreach (cases[k]) begin
            int size;
            size = (cases[k] >> 4) & 15;
            if ((cases[k] >> 8) ? size - 4 - rlc >= 1 : size - 2 - rlc - pdcp >= 1) begin
              slot_case[slot] = cases[k];
              cases.delete(k);
              break;
            end
          end
        end

        // SubPDU sizes in order. A long one ends where the next short one
        // must start. The first one is long so that commands and lines are
        // well ahead of the output by the first short one, because a run of
        // channel switches right at the start would bubble without it.
        position = 0;
        for (int i = 0; i < CHANNELS; i++) begin
          if (i % 2 == 1) begin
            sizes[i] = (slot_case[i / 2] < 0) ? 0 : (slot_case[i / 2] >> 4) & 15;
            rests[i] = (slot_case[i / 2] >= 0) && (slot_case[i / 2] >> 8) != 0;
          end else begin
            sizes[i] = (i == 0) ? pick(160, 224) : (round % 2 == 0) ? 16 : pick(16, 64);
            if (i < CHANNELS - 1 && slot_case[i / 2] >= 0)
              sizes[i] += (((slot_case[i / 2] & 15) - position - sizes[i]) % 16 + 16) % 16;
            rests[i] = (i > 0) && (round % 3 == 2);
          end
          position += sizes[i];
        end

        // Rests, each cut from a PDU of its own
        for (int i = CHANNELS - 1; i > 0; i--)
          if (rests[i]) begin
            int c;
            int rlc;
            int keep;
            int rest_pdu;
            c = list[i];
            rlc = rlc_header_bytes(plans[c].rlc_sn18);
            keep = sizes[i] - 4 - rlc;
            rest_pdu = 16 * (1 + (round + i) % 2) + (5 * sizes[i] + 3 * round + 7 * i) % 16 + keep;
            void'(send_sdu(c, rest_pdu - rlc - pdcp_header_bytes(plans[c].pdcp_sn18)));
            wait_idle("short between rest fill");
            tick(int'(PUBLISH_MARGIN) + 4);
            push_grant(cut_leaving(rest_pdu - rlc, rlc, keep));
            wait_idle("short between rest cut");
            if (model.channel[c].pdus.size() != 1
                || model.channel[c].pdus[0].rlc_sdu.size() - model.channel[c].segment_offset != keep)
              fail($sformatf("bench fault: the cut did not leave a rest of %0d bytes", keep));
          end

        // Whole PDUs
        for (int i = 0; i < CHANNELS; i++)
          if (sizes[i] > 0 && !rests[i]) begin
            int c;
            int length;
            c = list[i];
            length = sizes[i] - 2 - rlc_header_bytes(plans[c].rlc_sn18) - pdcp_header_bytes(plans[c].pdcp_sn18);
            if (!fits(c, length))
              fail($sformatf("bench fault: no room for an SDU of %0d bytes", length));
            void'(send_sdu(c, length));
          end
        wait_idle("short between fill");
        tick(int'(PUBLISH_MARGIN) + 4);

        padding = (round % 4 == 0) ? 0 : 1 + (7 * round) % 20;
        bubble_note = $sformatf(" in round %0d", round);
        check_bubbles = 1;
        check_lone_short = 1;
        push_grant(position + padding);
        wait_idle("short between grant");
        check_bubbles = 0;
        check_lone_short = 0;
        bubble_note = "";
        foreach (list[i])
          if (model.channel[list[i]].pdus.size() != 0)
            fail($sformatf("bench fault: the grant of round %0d left a PDU on channel %0d", round, list[i]));
        round++;
      end

      // Every case in a checked MAC PDU
      for (int rest = 0; rest < 2; rest++)
        for (int size = 7; size < 16; size++)
          for (int offset = 0; offset < 16; offset++)
            if (!lone_short_seen.exists((rest << 8) | (size << 4) | offset))
              fail($sformatf("bench fault: no %s of %0d bytes at byte %0d of a beat between two long subPDUs",
                             rest ? "segment rest" : "whole PDU", size, offset));
      $display("short_between: %0d cases of kind, size and byte in the beat in %0d MAC PDUs, %0d ready cycles without a beat behind a short subPDU that ends its beat",
               lone_short_seen.size(), round, beat_end_bubbles);
    endtask

    // Scan enable opens every clock gate while the block is idle. A register
    // behind a gate must then hold its value unless its own enable is set,
    // so the grants and status packets after it are checked as before. The
    // netlist would shift its chains here, so this run stays out of the
    // gate-level runs.
    task run_gate_hold();
      int list[$];
      channel_list(4, list);
      foreach (list[i])
        configure_channel(basic_plan(list[i], 16, 8));
      wait_sdu_queue();
      for (int round = 0; round < 4; round++) begin
        fill(list, 2, 20, 300);
        wait_idle("gate hold fill");
        tick(int'(PUBLISH_MARGIN) + 4);
        scan_en_d = 1;
        tick(3 + round);
        scan_en_d = 0;
        tick(2);
        push_grant(pick(100, 1500));
        checkpoint("gate hold grant");
      end
      push_grant(20000);
      checkpoint("gate hold drain");
    endtask

    // Next stepping: staging-underrun flag

    task stage_sdus(int length, int channel, int other = -1);
      void'(send_sdu(channel, length));
      if (other >= 0)
        void'(send_sdu(other, length));
      wait_idle("flag fill");
      tick(int'(PUBLISH_MARGIN) + 4);
    endtask

    // A grant, or a status request when bytes is 0, and the times that the
    // status packets up to idle showed the flag
    task flag_step(string label, int ones, int bytes = 0);
      int count;
      flag_values.delete();
      if (bytes > 0)
        push_grant(bytes);
      else
        request_status();
      wait_idle(label);
      count = 0;
      foreach (flag_values[i])
        count += int'(flag_values[i]);
      if (count != ones)
        fail($sformatf("%s: %0d status packets showed the underrun flag %0d times, expected %0d",
                       label, flag_values.size(), count, ones));
    endtask

    task flag_sweep(int channel, int offset, int phase);
      int count;
      stage_sdus(40, channel);
      flag_values.delete();
      requests_merge = 1;
      if (offset < 0) begin
        push_grant(200, 0, phase);
        tick(-offset);
        request_status();
      end else begin
        request_status();
        tick(offset);
        push_grant(200, 0, phase);
      end
      wait_idle("flag sweep");
      tick(60);
      wait_idle("flag sweep");
      requests_merge = 0;
      status_expected = status_seen;
      count = 0;
      foreach (flag_values[i])
        count += int'(flag_values[i]);
      if (count != 1)
        fail($sformatf("grant %0d cycles after a status request: the flag showed %0d times in %0d packets, expected once",
                       offset, count, flag_values.size()));
      flag_step("request after the sweep grant", 0);
    endtask

    function void set_credit(int channel, int pbr, int bucket, bit enable = 1);
      plans[channel].pbr = pbr;
      plans[channel].bucket = bucket;
      send_config(channel, plan_settings(plans[channel], enable));
    endfunction

    // The first channel in LCP order that is enabled and has Bj above 0
    // after the grant's PBR decides the flag. Second and third share a
    // priority, the second with the lower channel number.
    task run_underrun_flag();
      int list[$];
      int first;
      int second;
      int third;
      int low;
      int waited;
      channel_list(4, list);
      first = list[0];
      second = (list[1] < list[2]) ? list[1] : list[2];
      third = (list[1] < list[2]) ? list[2] : list[1];
      low = list[3];
      foreach (list[i]) begin
        plan_t p;
        p = basic_plan(list[i], 16, 8);
        p.level = (list[i] == first) ? 0 : (list[i] == low) ? 2 : 1;
        p.pbr = 2000;
        p.bucket = 20000;
        configure_channel(p);
      end
      wait_sdu_queue();
      pdu_ready_percent = 100;

      // Set by an empty first channel, and cleared once beat 1 has gone
      stage_sdus(100, second);
      flag_step("first channel empty", 1, 300);
      flag_step("request after the underrun", 0);
      stage_sdus(100, first, second);
      flag_step("first channel with data", 0, 400);

      // Bj of the first channel falls below 0, so the second counts
      set_credit(first, 100, 100);
      stage_sdus(1000, first);
      flag_step("first channel spends its Bj", 0, 1100);
      stage_sdus(100, third);
      flag_step("second channel empty, third with data", 1, 300);
      stage_sdus(100, second);
      flag_step("second channel with data, third empty", 0, 300);

      // A disabled channel does not count, whatever its Bj
      set_credit(first, 2000, 20000);
      stage_sdus(100, second);
      flag_step("first channel empty with Bj above 0 again", 1, 300);
      set_credit(first, 2000, 20000, 0);
      stage_sdus(100, second);
      flag_step("first channel disabled", 0, 300);
      set_credit(first, 2000, 20000);

      // No channel has credit with every bucket at 0
      foreach (list[i])
        set_credit(list[i], 2000, 0);
      stage_sdus(100, low);
      flag_step("no channel with credit", 0, 300);
      foreach (list[i])
        set_credit(list[i], 2000, 20000);
      stage_sdus(100, second);
      flag_step("credit back", 1, 300);

      // A grant from 12 cycles before a status request to 35 after it
      // starts its trim before, in and after the cycle in which beat 1 is
      // sampled, and a second pass near that cycle tries grant clock phases.
      // The underrun shows in exactly one packet. A request that finds the
      // grant's packet waiting is merged into it.
      for (int offset = -12; offset < 36; offset++)
        flag_sweep(second, offset, -1);
      for (int offset = -4; offset < 4; offset++)
        for (int phase = 0; phase < 10; phase += 2)
          flag_sweep(second, offset, phase);

      // Cleared by a core reset. The MAC PDU is held, so no status beat is
      // sampled between the underrun and the reset.
      stage_sdus(100, second);
      ready_hold_until = cycle + WATCHDOG_CYCLES;
      push_grant(300);
      waited = 0;
      while (pdu_valid !== 1'b1) begin
        tick();
        count_wait("flag reset grant", waited);
      end
      tick(4);
      core_reset_pulse(6);
      ready_hold_until = 0;
      tick(4);
      flag_step("request after a core reset", 0);
    endtask

  endclass

  ulpa_bench bench = new();

  // Clocks and resets

  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    core_half = $floor(period * 500.0 + 0.5) / 1000.0;
    grant_half = $floor(period * 1.3563 * 500.0 + 0.5) / 1000.0;
    clk_core = 0;
    clk_grant = 0;
    fork
      forever #(core_half) clk_core = ~clk_core;
      begin
        // An odd picosecond offset keeps grant edges off core edges
        #(0.111);
        forever #(grant_half) clk_grant = ~clk_grant;
      end
    join
  end

  initial begin
    rst_core_n = 0;
    rst_grant_n = 0;
    core_reset_hold = 1;
    grant_reset_hold = 1;
    sdu_valid = 0;
    ks_valid = 0;
    pdu_ready = 0;
    grant_valid = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // Monitors sample on rising edges, drivers change on falling edges. A
  // four-state clock that starts from X may show an edge at time 0, which the
  // bench ignores so that all simulators draw the same numbers.

  always @(posedge clk_core)
    if ($realtime > 0)
      bench.core_edge();

  always @(posedge clk_grant)
    if ($realtime > 0)
      bench.grant_edge();

  always @(negedge clk_core) begin
    bench.drive_sdu();
    bench.drive_ks();
    bench.drive_pdu_ready();
    test_mode = test_mode_d;
    scan_en = scan_en_d;
    sdu_valid = sdu_valid_d;
    sdu_data = sdu_data_d;
    sdu_first = sdu_first_d;
    sdu_last = sdu_last_d;
    sdu_empty = sdu_empty_d;
    sdu_kind = sdu_kind_d;
    sdu_channel = sdu_channel_d;
    sdu_length = sdu_length_d;
    sdu_pdcp_sn = sdu_pdcp_sn_d;
    ks_valid = ks_valid_d;
    ks_data = ks_data_d;
    ks_first = ks_first_d;
  end

  // The encoder's ready moves on its own, late in the cycle, so that a
  // pdu_valid that follows it shows up
  always @(negedge clk_core) begin
    logic valid_before;
    #(core_half * 0.75);
    valid_before = pdu_valid;
    pdu_ready = pdu_ready_d;
    #(0.001);
    if (pdu_valid !== valid_before && !$isunknown(valid_before))
      bench.fail("pdu_valid changed with pdu_ready");
  end

  always @(negedge clk_grant) begin
    bench.drive_grant();
    grant_valid = grant_valid_d;
    grant_bytes = grant_bytes_d;
  end

  // Reset pins move a quarter period after a falling edge, away from every sampling edge

  always @(negedge clk_core) begin
    #(core_half / 2.0);
    rst_core_n = !core_reset_hold;
  end

  always @(negedge clk_grant) begin
    #(grant_half / 2.0);
    rst_grant_n = !grant_reset_hold;
  end


  // Main sequence

  initial begin
    cycle = 0;
    errors = 0;
    num_channels = CHANNEL_SLOTS;
    channels_known = 0;
    model = new(CHANNEL_SLOTS);
    sdu_presenting = 0;
    sdu_taken = 0;
    sdu_withdraw = 0;
    ks_presenting = 0;
    ks_taken = 0;
    ks_pause = 0;
    grant_presenting = 0;
    grant_wait = -1;
    sdu_valid_percent = 100;
    ks_valid_percent = 100;
    pdu_ready_percent = 100;
    ready_hold_until = 0;
    core_sync1 = 1;
    core_sync2 = 1;
    core_resetting = 0;
    core_edges = 0;
    core_fall_edge = 0;
    core_pin_was_high = 1;
    core_reset_end_cycle = 0;
    first_access_cycle = 0;
    grant_sync1 = 1;
    grant_sync2 = 1;
    grant_resetting = 0;
    grant_edges = 0;
    grant_reset_end_edge = 0;
    sdu_discarding = 0;
    ks_discarding = 0;
    mac_active = 0;
    status_active = 0;
    status_seen = 0;
    status_expected = 0;
    seq_expected = 0;
    requests_merge = 0;
    grants_completed = 0;
    total_mac_beats = 0;
    total_mac_ready_cycles = 0;
    bubble_pdus = 0;
    mac_mismatches = 0;
    check_bubbles = 0;
    check_lone_short = 0;
    beat_end_bubbles = 0;
    scratch_active = 0;
    scratch_pdus = 0;
    scratch_bubbles = 0;
    scratch_bubble_pdus = 0;
    scratch_disallowed = 0;
    scratch_disallowed_pdus = 0;
    bubble_note = "";
    ready_alternate = 0;
    ready_phase = 0;
    idle_ready_cycles = 0;
    output_free_cycle = 0;
    last_status_cycle = -10;
    watch_channel = -1;
    watch_hold = 0;
    gdrop_counted = 0;
    gdrop_low = 0;
    gdrop_last_seen = 0;
    grants_lost_in_reset = 0;
    fifo_loss_certain = 0;
    grants_surviving = 0;
    latency_max = 0;
    latency_max_plain = 0;
    latency_max_status = 0;
    latency_count = 0;
    fifo_room_check = 0;
    fifo_losses_judged = 0;
    fifo_losses_three = 0;
    foreach (phase_bins[i])
      phase_bins[i] = 0;
    next_sdu_id = 0;
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      pending_lines[c] = 0;
      pending_descs[c] = 0;
      lines_sent[c] = 0;
      descs_sent[c] = 0;
      status_lines[c] = 0;
      status_descs[c] = 0;
      plans[c] = '{default: 0};
      credit_read_cycle[c] = -1;
      first_beat_cycle[c] = -1;
    end
    credit_channel = -1;
    credit_drops_seen = 0;
    credit_drops = 0;
    credit_note = "";
    credit_sent = 0;
    tight_sent = 0;
    tight_hits = 0;
    tight_chained = 0;
    ring_cursor = 0;
    desc_cursor = 0;
    sdu_valid_d = 0;
    ks_valid_d = 0;
    grant_valid_d = 0;
    pdu_ready_d = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Both resets, then the first status packet tells the channel count
    bench.tick(10);
    core_reset_hold = 0;
    grant_reset_hold = 0;
    bench.tick(6);
    bench.request_status();
    bench.wait_idle("first status packet", 2000);
    if (!channels_known)
      bench.fail("no status packet answered the first status request");

    case (test_name)
      "workload":     bench.run_workload();
      "latency":      bench.run_latency();
      "core_reset":   bench.run_core_reset();
      "grant_reset":  bench.run_grant_reset();
      "overflow":     bench.run_overflow();
      "poll":         bench.run_poll();
      "short":        bench.run_short();
      "config":       bench.run_config();
      "segment":      bench.run_segment();
      "backpressure": bench.run_backpressure();
      "release":      bench.run_release();
      "status":       bench.run_status();
      "credit_back_to_back": bench.run_credit_back_to_back();
      "priority_change_latency": bench.run_priority_change_latency(0);
      "settings_packet_latency": bench.run_priority_change_latency(1);
      "settings_packet_any_latency": bench.run_settings_packet_any_latency(0);
      "settings_staged_latency": bench.run_settings_staged_latency(0);
      "settings_staged_kept_latency": bench.run_settings_staged_latency(1);
      "settings_packet_kept_latency": bench.run_settings_packet_any_latency(1);
      "settings_loaded_fields": bench.run_settings_loaded_fields();
      "credit_flip_underrun": bench.run_credit_flip_underrun();
      "enable_flip_staged": bench.run_enable_flip_staged();
      "settings_during_reload": bench.run_settings_during_reload();
      "settings_pair_loaded": bench.run_settings_pair_loaded();
      "settings_after_grant_end": bench.run_settings_after_grant_end();
      "settings_publish_race": bench.run_settings_publish_race();
      "settings_random_mix": bench.run_settings_random_mix();
      "settings_chain_publish": bench.run_settings_chain_publish(0);
      "settings_chain_publish_behind": bench.run_settings_chain_publish(1);
      "settings_publish_margin": bench.run_settings_publish_margin();
      "grant_end_latency": bench.run_grant_end_latency();
      "round_two_next_latency": bench.run_round_two_next_latency();
      "grant_end_short_latency": bench.run_grant_end_short_latency();
      "settings_beside_grants": bench.run_settings_beside_grants();
      "cut_seven_bytes": bench.run_cut_seven_bytes();
      "handback_in_flight": bench.run_handback_in_flight();
      "return_after_handback": bench.run_return_after_handback();
      "publish_after_load": bench.run_publish_after_load();
      "table_refill": bench.run_table_refill();
      "round_two_return": bench.run_round_two_return();
      "switch_cut_rest": bench.run_switch_cut_rest(0, 0);
      "switch_cut_rest_round_two": bench.run_switch_cut_rest(1, 1);
      "scratch_bubbles": bench.run_scratch_bubbles();
      "start_switch": bench.run_start_switch();
      "round_two_end": bench.run_round_two_end();
      "segment_rest16": bench.run_segment_rest16();
      "publish_trim": bench.run_publish_trim();
      "publish_margin_stop": bench.run_publish_margin_stop();
      "grant_fifo_marks": bench.run_grant_fifo_marks();
      "half_ready":   bench.run_half_ready();
      "short_between": bench.run_short_between();
      "gate_hold":    bench.run_gate_hold();
      "underrun_flag": bench.run_underrun_flag();
      default:        bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
