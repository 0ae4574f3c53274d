// Uplink PDU pre-assembler: ciphers SDUs into per-channel staging rings and
// builds one MAC PDU per grant by logical channel prioritization.
module ulpa #(
  parameter int NUM_CHANNELS = 24
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_grant,
  input  logic         rst_grant_n,

  input  logic         sdu_valid,
  output logic         sdu_ready,
  input  logic [127:0] sdu_data,
  input  logic         sdu_first,
  input  logic         sdu_last,
  input  logic [3:0]   sdu_empty,
  input  logic         sdu_kind,
  input  logic [4:0]   sdu_channel,
  input  logic [13:0]  sdu_length,
  input  logic [17:0]  sdu_pdcp_sn,

  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,
  input  logic         ks_first,

  output logic         pdu_valid,
  input  logic         pdu_ready,
  output logic [127:0] pdu_data,
  output logic         pdu_first,
  output logic         pdu_last,
  output logic [3:0]   pdu_empty,
  output logic         pdu_kind,

  input  logic         grant_valid,
  input  logic [17:0]  grant_bytes,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CH_W = 5;

  // Resets
  logic rst_core;
  logic rst_grant;

  ulpa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  ulpa_reset_sync u_grant_reset (
    .clk       (clk_grant),
    .rst_n_pin (rst_grant_n),
    .test_mode (test_mode),
    .rst       (rst_grant)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Ingress to configuration
  logic              cfg_valid;
  logic [CH_W-1:0]   cfg_channel;
  logic [127:0]      cfg_data;
  logic              cfg_ready;

  // Ingress channel view
  logic [CH_W-1:0]   view_channel;
  logic              view_allocated;
  logic              view_enable;
  logic              view_pdcp_sn18;
  logic              view_rlc_sn18;
  logic [7:0]        view_ring_base;
  logic [7:0]        view_ring_size;
  logic [10:0]       view_ring_tail;
  logic [11:0]       view_free_lines;
  logic [6:0]        view_desc_base;
  logic [6:0]        view_desc_size;
  logic [9:0]        view_desc_tail;
  logic [10:0]       view_free_descs;
  logic [17:0]       view_rlc_sn;

  // Ingress events
  logic              alloc_valid;
  logic [CH_W-1:0]   alloc_channel;
  logic [10:0]       alloc_lines;
  logic              drop_valid;
  logic [CH_W-1:0]   drop_channel;
  logic [10:0]       drop_lines;
  logic              pub_valid;
  logic [CH_W-1:0]   pub_channel;
  logic [13:0]       pub_length;
  logic [10:0]       pub_line;
  logic [17:0]       pub_rlc_sn;

  // Staging write
  logic              wr_valid;
  logic [10:0]       wr_line;
  logic [127:0]      wr_data;
  logic              wr_accept;

  // Descriptor write and read
  logic              dwr_valid;
  logic [9:0]        dwr_index;
  logic [63:0]       dwr_word;
  logic              drd_valid;
  logic [7:0]        drd_row;
  logic              drd_accept;
  logic [255:0]      drd_words;
  logic              drd_words_valid;

  // Grants into the core domain
  logic              g_valid;
  logic [17:0]       g_bytes;
  logic              g_pop;
  logic              gdrop_valid;
  logic [15:0]       gdrop_count;

  // Trimmer to assembler
  logic              cmd_valid;
  logic              cmd_ready;
  logic              cmd_end;
  logic              cmd_first;
  logic [CH_W-1:0]   cmd_channel;
  logic [63:0]       cmd_prefix;
  logic [3:0]        cmd_prefix_len;
  logic [7:0]        cmd_ring_base;
  logic [7:0]        cmd_ring_size;
  logic [10:0]       cmd_line;
  logic [3:0]        cmd_byte;
  logic [13:0]       cmd_data_len;
  logic              cmd_release;
  logic [10:0]       cmd_release_lines;
  logic [17:0]       cmd_pad;

  // Releases from the assembler
  logic              rel_valid;
  logic [CH_W-1:0]   rel_channel;
  logic [10:0]       rel_lines;

  // Status beats
  logic              st_valid;
  logic              st_ready;
  logic [127:0]      st_data;
  logic              st_first;
  logic              st_last;

  // Staging reads
  logic [1:0]        rd_valid;
  logic [10:0]       rd_line0;
  logic [10:0]       rd_line1;
  logic [127:0]      rd_data0;
  logic [127:0]      rd_data1;
  logic [1:0]        rd_data_valid;

  // Configuration to context, trimmer and status
  logic              cfg_allow;
  logic              set_valid;
  logic [CH_W-1:0]   set_channel;
  logic              set_enable;
  logic              set_pdcp_sn18;
  logic              set_rlc_sn18;
  logic [5:0]        set_lcid;
  logic [3:0]        set_priority;
  logic [2:0]        set_lcg;
  logic [15:0]       set_pbr_step;
  logic [19:0]       set_bucket_size;
  logic [7:0]        set_poll_pdu;
  logic [19:0]       set_poll_byte;
  logic              geo_valid;
  logic [CH_W-1:0]   geo_channel;
  logic [7:0]        geo_ring_base;
  logic [7:0]        geo_ring_size;
  logic [6:0]        geo_desc_base;
  logic [6:0]        geo_desc_size;
  logic [17:0]       geo_rlc_sn_next;
  logic              status_request;

  // Context to trimmer
  logic [NUM_CHANNELS-1:0]      chan_enable;
  logic [NUM_CHANNELS-1:0]      chan_staged;
  logic [NUM_CHANNELS-1:0]      chan_credit;
  logic [NUM_CHANNELS-1:0][3:0] chan_priority;
  logic                         set_credit_same;
  logic                         set_capped_next;
  logic                         set_credit_next;
  logic [21:0]                  set_bj_grown;
  logic                         grant_start;
  logic [NUM_CHANNELS-1:0]      load_select;
  logic [5:0]                   load_lcid;
  logic                         load_rlc_sn18;
  logic [7:0]                   load_ring_base;
  logic [7:0]                   load_ring_size;
  logic [6:0]                   load_desc_base;
  logic [6:0]                   load_desc_size;
  logic [7:0]                   load_poll_pdu;
  logic [19:0]                  load_poll_byte;
  logic [20:0]                  load_bj;
  logic                         load_bj_capped;
  logic [15:0]                  load_pbr_step;
  logic [19:0]                  load_bucket_size;
  logic [9:0]                   load_staged;
  logic [2:0]                   load_table_count;
  logic [3:0][13:0]             load_table_len;
  logic [10:0]                  load_head_line;
  logic [17:0]                  load_head_sn;
  logic [13:0]                  load_so;
  logic [9:0]                   load_desc_head;
  logic [7:0]                   load_poll_pdu_count;
  logic [19:0]                  load_poll_byte_count;
  logic                         fetch_valid;
  logic [7:0]                   fetch_row;
  logic                         fetch_accept;
  logic                         handback_return;
  logic [3:0]                   handback_words;

  // Trimmer to status, status to context
  logic              leave_valid;
  logic [CH_W-1:0]   leave_channel;
  logic [9:0]        leave_taken;
  logic [15:0]       leave_bytes;
  logic [10:0]       leave_head_line;
  logic [17:0]       leave_head_sn;
  logic [13:0]       leave_so;
  logic [9:0]        leave_desc_head;
  logic [24:0]       leave_bj;
  logic [7:0]        leave_poll_pdu_count;
  logic [19:0]       leave_poll_byte_count;
  logic              leave_polled;
  logic [17:0]       leave_polled_sn;
  logic              leave_moved;
  logic [2:0]        leave_ahead_count;
  logic [4:0][13:0]  leave_ahead_len;
  logic              grant_done;
  logic              underrun;
  logic              commit_valid;
  logic [CH_W-1:0]   commit_channel;
  logic [NUM_CHANNELS-1:0] commit_select;
  logic [9:0]        commit_taken;
  logic [15:0]       commit_bytes;
  logic [10:0]       commit_head_line;
  logic [17:0]       commit_head_sn;
  logic [13:0]       commit_so;
  logic [9:0]        commit_desc_head;
  logic [24:0]       commit_bj;
  logic [7:0]        commit_poll_pdu_count;
  logic [19:0]       commit_poll_byte_count;
  logic              commit_polled;
  logic [17:0]       commit_polled_sn;
  logic              commit_moved;
  logic [2:0]        commit_ahead_count;
  logic [4:0][13:0]  commit_ahead_len;

  // Context to status
  logic [7:0][15:0]              lcg_bytes;
  logic [NUM_CHANNELS-1:0][15:0] chan_released_lines;
  logic [NUM_CHANNELS-1:0][15:0] chan_released_descs;
  logic [NUM_CHANNELS-1:0][11:0] chan_drops;
  logic [NUM_CHANNELS-1:0][17:0] chan_polled_sn;

  // Units
  ulpa_grant_cdc u_grant_cdc (
    .clk_grant   (clk_grant),
    .rst_grant   (rst_grant),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .grant_valid (grant_valid),
    .grant_bytes (grant_bytes),
    .g_valid     (g_valid),
    .g_bytes     (g_bytes),
    .g_pop       (g_pop),
    .gdrop_valid (gdrop_valid),
    .gdrop_count (gdrop_count)
  );

  ulpa_ingress #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_ingress (
    .clk             (clk_core),
    .rst             (rst_core),
    .sdu_valid       (sdu_valid),
    .sdu_ready       (sdu_ready),
    .sdu_data        (sdu_data),
    .sdu_first       (sdu_first),
    .sdu_last        (sdu_last),
    .sdu_empty       (sdu_empty),
    .sdu_kind        (sdu_kind),
    .sdu_channel     (sdu_channel),
    .sdu_length      (sdu_length),
    .sdu_pdcp_sn     (sdu_pdcp_sn),
    .ks_valid        (ks_valid),
    .ks_ready        (ks_ready),
    .ks_data         (ks_data),
    .ks_first        (ks_first),
    .cfg_valid       (cfg_valid),
    .cfg_channel     (cfg_channel),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .view_channel    (view_channel),
    .view_allocated  (view_allocated),
    .view_enable     (view_enable),
    .view_pdcp_sn18  (view_pdcp_sn18),
    .view_rlc_sn18   (view_rlc_sn18),
    .view_ring_base  (view_ring_base),
    .view_ring_size  (view_ring_size),
    .view_ring_tail  (view_ring_tail),
    .view_free_lines (view_free_lines),
    .view_desc_base  (view_desc_base),
    .view_desc_size  (view_desc_size),
    .view_desc_tail  (view_desc_tail),
    .view_free_descs (view_free_descs),
    .view_rlc_sn     (view_rlc_sn),
    .alloc_valid     (alloc_valid),
    .alloc_channel   (alloc_channel),
    .alloc_lines     (alloc_lines),
    .drop_valid      (drop_valid),
    .drop_channel    (drop_channel),
    .drop_lines      (drop_lines),
    .pub_valid       (pub_valid),
    .pub_channel     (pub_channel),
    .pub_length      (pub_length),
    .pub_line        (pub_line),
    .pub_rlc_sn      (pub_rlc_sn),
    .wr_valid        (wr_valid),
    .wr_line         (wr_line),
    .wr_data         (wr_data),
    .wr_accept       (wr_accept),
    .dwr_valid       (dwr_valid),
    .dwr_index       (dwr_index),
    .dwr_word        (dwr_word)
  );

  ulpa_config #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_config (
    .clk             (clk_core),
    .rst             (rst_core),
    .cfg_valid       (cfg_valid),
    .cfg_channel     (cfg_channel),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .cfg_allow       (cfg_allow),
    .set_valid       (set_valid),
    .set_channel     (set_channel),
    .set_enable      (set_enable),
    .set_pdcp_sn18   (set_pdcp_sn18),
    .set_rlc_sn18    (set_rlc_sn18),
    .set_lcid        (set_lcid),
    .set_priority    (set_priority),
    .set_lcg         (set_lcg),
    .set_pbr_step    (set_pbr_step),
    .set_bucket_size (set_bucket_size),
    .set_poll_pdu    (set_poll_pdu),
    .set_poll_byte   (set_poll_byte),
    .geo_valid       (geo_valid),
    .geo_channel     (geo_channel),
    .geo_ring_base   (geo_ring_base),
    .geo_ring_size   (geo_ring_size),
    .geo_desc_base   (geo_desc_base),
    .geo_desc_size   (geo_desc_size),
    .geo_rlc_sn_next (geo_rlc_sn_next),
    .status_request  (status_request)
  );

  ulpa_context #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_context (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .set_valid              (set_valid),
    .set_channel            (set_channel),
    .set_enable             (set_enable),
    .set_pdcp_sn18          (set_pdcp_sn18),
    .set_rlc_sn18           (set_rlc_sn18),
    .set_lcid               (set_lcid),
    .set_priority           (set_priority),
    .set_lcg                (set_lcg),
    .set_pbr_step           (set_pbr_step),
    .set_bucket_size        (set_bucket_size),
    .set_poll_pdu           (set_poll_pdu),
    .set_poll_byte          (set_poll_byte),
    .geo_valid              (geo_valid),
    .geo_channel            (geo_channel),
    .geo_ring_base          (geo_ring_base),
    .geo_ring_size          (geo_ring_size),
    .geo_desc_base          (geo_desc_base),
    .geo_desc_size          (geo_desc_size),
    .geo_rlc_sn_next        (geo_rlc_sn_next),
    .view_channel           (view_channel),
    .view_allocated         (view_allocated),
    .view_enable            (view_enable),
    .view_pdcp_sn18         (view_pdcp_sn18),
    .view_rlc_sn18          (view_rlc_sn18),
    .view_ring_base         (view_ring_base),
    .view_ring_size         (view_ring_size),
    .view_ring_tail         (view_ring_tail),
    .view_free_lines        (view_free_lines),
    .view_desc_base         (view_desc_base),
    .view_desc_size         (view_desc_size),
    .view_desc_tail         (view_desc_tail),
    .view_free_descs        (view_free_descs),
    .view_rlc_sn            (view_rlc_sn),
    .alloc_valid            (alloc_valid),
    .alloc_channel          (alloc_channel),
    .alloc_lines            (alloc_lines),
    .drop_valid             (drop_valid),
    .drop_channel           (drop_channel),
    .drop_lines             (drop_lines),
    .pub_valid              (pub_valid),
    .pub_channel            (pub_channel),
    .pub_length             (pub_length),
    .rel_valid              (rel_valid),
    .rel_channel            (rel_channel),
    .rel_lines              (rel_lines),
    .chan_enable            (chan_enable),
    .chan_staged            (chan_staged),
    .chan_credit            (chan_credit),
    .chan_priority          (chan_priority),
    .set_credit_same        (set_credit_same),
    .set_capped_next        (set_capped_next),
    .set_credit_next        (set_credit_next),
    .set_bj_grown           (set_bj_grown),
    .grant_start            (grant_start),
    .load_select            (load_select),
    .load_lcid              (load_lcid),
    .load_rlc_sn18          (load_rlc_sn18),
    .load_ring_base         (load_ring_base),
    .load_ring_size         (load_ring_size),
    .load_desc_base         (load_desc_base),
    .load_desc_size         (load_desc_size),
    .load_poll_pdu          (load_poll_pdu),
    .load_poll_byte         (load_poll_byte),
    .load_bj                (load_bj),
    .load_bj_capped         (load_bj_capped),
    .load_pbr_step          (load_pbr_step),
    .load_bucket_size       (load_bucket_size),
    .load_staged            (load_staged),
    .load_table_count       (load_table_count),
    .load_table_len         (load_table_len),
    .load_head_line         (load_head_line),
    .load_head_sn           (load_head_sn),
    .load_so                (load_so),
    .load_desc_head         (load_desc_head),
    .load_poll_pdu_count    (load_poll_pdu_count),
    .load_poll_byte_count   (load_poll_byte_count),
    .commit_valid           (commit_valid),
    .commit_select          (commit_select),
    .commit_taken           (commit_taken),
    .commit_bytes           (commit_bytes),
    .commit_head_line       (commit_head_line),
    .commit_head_sn         (commit_head_sn),
    .commit_so              (commit_so),
    .commit_desc_head       (commit_desc_head),
    .commit_bj              (commit_bj),
    .commit_poll_pdu_count  (commit_poll_pdu_count),
    .commit_poll_byte_count (commit_poll_byte_count),
    .commit_polled          (commit_polled),
    .commit_polled_sn       (commit_polled_sn),
    .commit_moved           (commit_moved),
    .commit_ahead_count     (commit_ahead_count),
    .commit_ahead_len       (commit_ahead_len),
    .fetch_valid            (fetch_valid),
    .fetch_row              (fetch_row),
    .fetch_accept           (fetch_accept),
    .leave_valid            (leave_valid),
    .leave_channel          (leave_channel),
    .handback_return        (handback_return),
    .handback_words         (handback_words),
    .drd_valid              (drd_valid),
    .drd_row                (drd_row),
    .drd_accept             (drd_accept),
    .drd_words              (drd_words),
    .drd_words_valid        (drd_words_valid),
    .lcg_bytes              (lcg_bytes),
    .chan_released_lines    (chan_released_lines),
    .chan_released_descs    (chan_released_descs),
    .chan_drops             (chan_drops),
    .chan_polled_sn         (chan_polled_sn)
  );

  ulpa_desc u_desc (
    .clk             (clk_core),
    .rst             (rst_core),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .dwr_valid       (dwr_valid),
    .dwr_index       (dwr_index),
    .dwr_word        (dwr_word),
    .drd_valid       (drd_valid),
    .drd_row         (drd_row),
    .drd_accept      (drd_accept),
    .drd_words       (drd_words),
    .drd_words_valid (drd_words_valid)
  );

  ulpa_trimmer #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_trimmer (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .g_valid               (g_valid),
    .g_bytes               (g_bytes),
    .g_pop                 (g_pop),
    .cfg_allow             (cfg_allow),
    .cfg_applied           (set_valid | geo_valid),
    .cfg_settings          (set_valid),
    .cfg_channel           (set_channel),
    .cfg_priority          (set_priority),
    .cfg_credit_same       (set_credit_same),
    .cfg_capped_next       (set_capped_next),
    .cfg_credit_next       (set_credit_next),
    .cfg_bj_grown          (set_bj_grown),
    .cfg_enable            (set_enable),
    .cfg_lcid              (set_lcid),
    .cfg_pbr_step          (set_pbr_step),
    .cfg_bucket_size       (set_bucket_size),
    .cfg_poll_pdu          (set_poll_pdu),
    .cfg_poll_byte         (set_poll_byte),
    .chan_enable           (chan_enable),
    .chan_staged           (chan_staged),
    .chan_credit           (chan_credit),
    .chan_priority         (chan_priority),
    .grant_start           (grant_start),
    .load_select           (load_select),
    .load_lcid             (load_lcid),
    .load_rlc_sn18         (load_rlc_sn18),
    .load_ring_base        (load_ring_base),
    .load_ring_size        (load_ring_size),
    .load_desc_base        (load_desc_base),
    .load_desc_size        (load_desc_size),
    .load_poll_pdu         (load_poll_pdu),
    .load_poll_byte        (load_poll_byte),
    .load_bj               (load_bj),
    .load_bj_capped        (load_bj_capped),
    .load_pbr_step         (load_pbr_step),
    .load_bucket_size      (load_bucket_size),
    .load_staged           (load_staged),
    .load_table_count      (load_table_count),
    .load_table_len        (load_table_len),
    .load_head_line        (load_head_line),
    .load_head_sn          (load_head_sn),
    .load_so               (load_so),
    .load_desc_head        (load_desc_head),
    .load_poll_pdu_count   (load_poll_pdu_count),
    .load_poll_byte_count  (load_poll_byte_count),
    .pub_valid             (pub_valid),
    .pub_channel           (pub_channel),
    .pub_length            (pub_length),
    .leave_valid           (leave_valid),
    .leave_channel         (leave_channel),
    .leave_taken           (leave_taken),
    .leave_bytes           (leave_bytes),
    .leave_head_line       (leave_head_line),
    .leave_head_sn         (leave_head_sn),
    .leave_so              (leave_so),
    .leave_desc_head       (leave_desc_head),
    .leave_bj              (leave_bj),
    .leave_poll_pdu_count  (leave_poll_pdu_count),
    .leave_poll_byte_count (leave_poll_byte_count),
    .leave_polled          (leave_polled),
    .leave_polled_sn       (leave_polled_sn),
    .leave_moved           (leave_moved),
    .leave_ahead_count     (leave_ahead_count),
    .leave_ahead_len       (leave_ahead_len),
    .commit_valid          (commit_valid),
    .commit_channel        (commit_channel),
    .fetch_valid           (fetch_valid),
    .fetch_row             (fetch_row),
    .fetch_accept          (fetch_accept),
    .drd_words             (drd_words),
    .drd_words_valid       (drd_words_valid),
    .handback_return       (handback_return),
    .handback_words        (handback_words),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_end               (cmd_end),
    .cmd_first             (cmd_first),
    .cmd_channel           (cmd_channel),
    .cmd_prefix            (cmd_prefix),
    .cmd_prefix_len        (cmd_prefix_len),
    .cmd_ring_base         (cmd_ring_base),
    .cmd_ring_size         (cmd_ring_size),
    .cmd_line              (cmd_line),
    .cmd_byte              (cmd_byte),
    .cmd_data_len          (cmd_data_len),
    .cmd_release           (cmd_release),
    .cmd_release_lines     (cmd_release_lines),
    .cmd_pad               (cmd_pad),
    .grant_done            (grant_done),
    .underrun              (underrun)
  );

  ulpa_status #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CH_W         (CH_W)
  ) u_status (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .grant_done             (grant_done),
    .status_request         (status_request),
    .underrun               (underrun),
    .gdrop_valid            (gdrop_valid),
    .gdrop_count            (gdrop_count),
    .leave_valid            (leave_valid),
    .leave_channel          (leave_channel),
    .leave_taken            (leave_taken),
    .leave_bytes            (leave_bytes),
    .leave_head_line        (leave_head_line),
    .leave_head_sn          (leave_head_sn),
    .leave_so               (leave_so),
    .leave_desc_head        (leave_desc_head),
    .leave_bj               (leave_bj),
    .leave_poll_pdu_count   (leave_poll_pdu_count),
    .leave_poll_byte_count  (leave_poll_byte_count),
    .leave_polled           (leave_polled),
    .leave_polled_sn        (leave_polled_sn),
    .leave_moved            (leave_moved),
    .leave_ahead_count      (leave_ahead_count),
    .leave_ahead_len        (leave_ahead_len),
    .commit_valid           (commit_valid),
    .commit_channel         (commit_channel),
    .commit_select          (commit_select),
    .commit_taken           (commit_taken),
    .commit_bytes           (commit_bytes),
    .commit_head_line       (commit_head_line),
    .commit_head_sn         (commit_head_sn),
    .commit_so              (commit_so),
    .commit_desc_head       (commit_desc_head),
    .commit_bj              (commit_bj),
    .commit_poll_pdu_count  (commit_poll_pdu_count),
    .commit_poll_byte_count (commit_poll_byte_count),
    .commit_polled          (commit_polled),
    .commit_polled_sn       (commit_polled_sn),
    .commit_moved           (commit_moved),
    .commit_ahead_count     (commit_ahead_count),
    .commit_ahead_len       (commit_ahead_len),
    .lcg_bytes              (lcg_bytes),
    .chan_released_lines    (chan_released_lines),
    .chan_released_descs    (chan_released_descs),
    .chan_drops             (chan_drops),
    .chan_polled_sn         (chan_polled_sn),
    .st_valid               (st_valid),
    .st_ready               (st_ready),
    .st_data                (st_data),
    .st_first               (st_first),
    .st_last                (st_last)
  );

  ulpa_assembler #(
    .CH_W (CH_W)
  ) u_assembler (
    .clk               (clk_core),
    .rst               (rst_core),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_end           (cmd_end),
    .cmd_first         (cmd_first),
    .cmd_channel       (cmd_channel),
    .cmd_prefix        (cmd_prefix),
    .cmd_prefix_len    (cmd_prefix_len),
    .cmd_ring_base     (cmd_ring_base),
    .cmd_ring_size     (cmd_ring_size),
    .cmd_line          (cmd_line),
    .cmd_byte          (cmd_byte),
    .cmd_data_len      (cmd_data_len),
    .cmd_release       (cmd_release),
    .cmd_release_lines (cmd_release_lines),
    .cmd_pad           (cmd_pad),
    .rel_valid         (rel_valid),
    .rel_channel       (rel_channel),
    .rel_lines         (rel_lines),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_data           (st_data),
    .st_first          (st_first),
    .st_last           (st_last),
    .rd_valid          (rd_valid),
    .rd_line0          (rd_line0),
    .rd_line1          (rd_line1),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .rd_data_valid     (rd_data_valid),
    .pdu_valid         (pdu_valid),
    .pdu_ready         (pdu_ready),
    .pdu_data          (pdu_data),
    .pdu_first         (pdu_first),
    .pdu_last          (pdu_last),
    .pdu_empty         (pdu_empty),
    .pdu_kind          (pdu_kind)
  );

  ulpa_staging u_staging (
    .clk           (clk_core),
    .rst           (rst_core),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_line       (wr_line),
    .wr_data       (wr_data),
    .wr_accept     (wr_accept),
    .rd_valid      (rd_valid),
    .rd_line0      (rd_line0),
    .rd_line1      (rd_line1),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .rd_data_valid (rd_data_valid)
  );

endmodule
