// Uplink PDU pre-assembler: ciphers SDUs into per-channel staging rings and
// builds one MAC PDU per grant by logical channel prioritization.
module ulpa #(
  parameter int NUM_CHANNELS = 32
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

  // Units
  // (instances follow)

endmodule
