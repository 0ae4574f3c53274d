// Configuration decoder. A packet from ingress is held in one register until
// the trimmer allows changes (no grant in progress and none waiting), then
// decoded into a one-cycle pulse for the context or the status unit. The
// field registers stay put behind each pulse, so the context reads them
// directly.
module ulpa_config #(
  parameter int NUM_CHANNELS = 32,
  parameter int CH_W         = 5
) (
  input  logic            clk,
  input  logic            rst,

  // Packets from ingress
  input  logic            cfg_valid,
  input  logic [CH_W-1:0] cfg_channel,
  input  logic [127:0]    cfg_data,
  output logic            cfg_ready,

  // Permission from the trimmer
  input  logic            cfg_allow,

  // Operation 0, channel settings
  output logic            set_valid,
  output logic [CH_W-1:0] set_channel,
  output logic            set_enable,
  output logic            set_pdcp_sn18,
  output logic            set_rlc_sn18,
  output logic [5:0]      set_lcid,
  output logic [3:0]      set_priority,
  output logic [2:0]      set_lcg,
  output logic [15:0]     set_pbr_step,
  output logic [19:0]     set_bucket_size,
  output logic [7:0]      set_poll_pdu,
  output logic [19:0]     set_poll_byte,

  // Operation 1, channel geometry
  output logic            geo_valid,
  output logic [CH_W-1:0] geo_channel,
  output logic [7:0]      geo_ring_base,
  output logic [7:0]      geo_ring_size,
  output logic [6:0]      geo_desc_base,
  output logic [6:0]      geo_desc_size,
  output logic [17:0]     geo_rlc_sn_next,

  // Operation 2, status request
  output logic            status_request
);

  logic            held;
  logic [CH_W-1:0] held_channel;
  logic [3:0]      held_op;
  logic [2:0]      held_flags;
  logic [15:0]     held_low;
  logic [35:0]     held_mid;
  logic [27:0]     held_high;
  logic            held_known;
  logic            apply;

  assign cfg_ready   = ~held;
  assign apply       = held & cfg_allow;

  // Holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (cfg_valid & ~held) begin
      held <= 1'b1;
    end else if (apply) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_channel <= '0;
      held_op      <= '0;
      held_flags   <= '0;
      held_low     <= '0;
      held_mid     <= '0;
      held_high    <= '0;
    end else if (cfg_valid & ~held) begin
      held_channel <= cfg_channel;
      held_op      <= cfg_data[3:0];
      held_flags   <= cfg_data[10:8];
      held_low     <= cfg_data[31:16];
      held_mid     <= cfg_data[67:32];
      held_high    <= cfg_data[99:72];
    end
  end

  // Packets for channels that do not exist are dropped
  assign held_known = 32'(held_channel) < NUM_CHANNELS;

  // Pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid      <= 1'b0;
      geo_valid      <= 1'b0;
      status_request <= 1'b0;
    end else begin
      set_valid      <= apply & held_known & (held_op == 4'd0);
      geo_valid      <= apply & held_known & (held_op == 4'd1);
      status_request <= apply & (held_op == 4'd2);
    end
  end

  // Fields, straight from the held packet
  assign set_channel     = held_channel;
  assign set_enable      = held_flags[0];
  assign set_pdcp_sn18   = held_flags[1];
  assign set_rlc_sn18    = held_flags[2];
  assign set_lcid        = held_low[5:0];
  assign set_priority    = held_low[11:8];
  assign set_lcg         = held_low[14:12];
  assign set_pbr_step    = held_mid[15:0];
  assign set_bucket_size = held_mid[35:16];
  assign set_poll_pdu    = held_high[7:0];
  assign set_poll_byte   = held_high[27:8];

  assign geo_channel     = held_channel;
  assign geo_ring_base   = held_low[7:0];
  assign geo_ring_size   = held_low[15:8];
  assign geo_desc_base   = held_mid[6:0];
  assign geo_desc_size   = held_mid[14:8];
  assign geo_rlc_sn_next = held_mid[33:16];

endmodule
