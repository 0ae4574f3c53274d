// Reference model of the uplink PDU pre-assembler.
//
// The model keeps what the ports let us know about every channel: its
// settings, its queue of stored PDUs with their ciphered bytes, Bj, the
// segment offset, the poll counters and the running totals of the status
// packet. It builds the expected bytes of a MAC PDU from a grant with the
// two LCP rounds and the take, cut and stop rule. Where the ports cannot
// tell whether a PDU was published before the trimmer looked at it, the
// model asks the observed MAC PDU and accepts either answer, a stop on that
// PDU included.

package ulpa_model_pkg;

  localparam int LINE_BYTES = 16;
  localparam int CHANNEL_SLOTS = 32;
  localparam int STAGING_LINES = 2048;
  localparam int DESCRIPTOR_SLOTS = 1024;
  localparam int MAX_SDU_BYTES = 9000;
  localparam longint BJ_FLOOR = -(64'sd1 <<< 20);
  localparam int PADDING_SUBHEADER = 8'h3f;

  // Cycles after an SDU's last beat by which its PDU is surely published
  localparam longint PUBLISH_MARGIN = 100;

  // Cycles after an SDU's last beat from which a grant is certain to see
  // its PDU when no assembler read can hold the PDU's writes, one more when
  // the PDU takes a line more than the SDU has beats
  localparam longint SURE_MARGIN = 9;

  // Cycles after the last beat in which a read can still hold those writes
  localparam longint WRITE_WINDOW = 8;

  // Stored cycle of a PDU whose last beat has not arrived
  localparam longint NOT_STORED = 64'sd1 <<< 60;

  // Cycles after a drop by which the drop counter surely shows it
  localparam longint DROP_MARGIN = 16;

  // Changes of the next stepping, off for the base RTL
  localparam bit UNDERRUN_FLAG = 1'b1;
  localparam bit PADDING_RULE = 1'b0;

  // Fewest data bytes in a cut segment
  localparam int CUT_MIN_DATA = PADDING_RULE ? 8 : 1;

  typedef byte unsigned octet_t;
  typedef octet_t octets_t[$];

  typedef enum int {ADMIT, DROP, DROP_UNCOUNTED, UNDECIDED} admission_t;
  typedef enum int {TAKE, CUT, STOP} decision_t;
  typedef enum int {NO_UNDERRUN, UNDERRUN, MAYBE_UNDERRUN} underrun_t;
  typedef enum int {OP_SETTINGS = 0, OP_GEOMETRY = 1, OP_STATUS = 2} operation_t;

  // One field of a status beat, with the range that the model allows
  typedef struct {
    int     lsb;
    int     width;
    longint low;
    longint high;
    bit     wraps;
    bit     saturates;
    bit     any;
    string  name;
  } status_field_t;

  function automatic status_field_t status_field(int lsb, int width, longint low, longint high,
                                                 bit wraps, bit saturates, string name);
    status_field_t field;
    field.lsb = lsb;
    field.width = width;
    field.low = low;
    field.high = high;
    field.wraps = wraps;
    field.saturates = saturates;
    field.any = 0;
    field.name = name;
    return field;
  endfunction

  // Header and length rules

  function automatic int pdcp_header_bytes(bit sn18);
    return sn18 ? 3 : 2;
  endfunction

  function automatic int rlc_header_bytes(bit sn18);
    return sn18 ? 3 : 2;
  endfunction

  function automatic int lines_for(int bytes);
    return (bytes + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  function automatic int beats_for(int bytes);
    return (bytes + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  function automatic int mac_subheader_bytes(int length);
    return (length <= 255) ? 2 : 3;
  endfunction

  function automatic int sn_mask(bit sn18);
    return sn18 ? 18'h3ffff : 12'hfff;
  endfunction

  function automatic int pdu_length(int sdu_length, bit pdcp_sn18, bit rlc_sn18);
    return sdu_length + pdcp_header_bytes(pdcp_sn18) + rlc_header_bytes(rlc_sn18);
  endfunction

  function automatic octets_t pdcp_header(int sn, bit sn18);
    octets_t bytes;
    if (sn18) begin
      bytes.push_back(octet_t'(8'h80 | ((sn >> 16) & 3)));
      bytes.push_back(octet_t'((sn >> 8) & 8'hff));
    end else begin
      bytes.push_back(octet_t'(8'h80 | ((sn >> 8) & 8'h0f)));
    end
    bytes.push_back(octet_t'(sn & 8'hff));
    return bytes;
  endfunction

  function automatic octets_t rlc_header(int sn, bit sn18, bit poll, bit [1:0] si);
    octets_t bytes;
    octet_t first_byte;
    first_byte = octet_t'(8'h80 | (int'(poll) << 6) | (int'(si) << 4));
    if (sn18) begin
      bytes.push_back(octet_t'(first_byte | ((sn >> 16) & 3)));
      bytes.push_back(octet_t'((sn >> 8) & 8'hff));
    end else begin
      bytes.push_back(octet_t'(first_byte | ((sn >> 8) & 8'h0f)));
    end
    bytes.push_back(octet_t'(sn & 8'hff));
    return bytes;
  endfunction

  function automatic octets_t mac_subheader(int lcid, int length, bit wide);
    octets_t bytes;
    bytes.push_back(octet_t'((int'(wide) << 6) | (lcid & 6'h3f)));
    if (wide)
      bytes.push_back(octet_t'((length >> 8) & 8'hff));
    bytes.push_back(octet_t'(length & 8'hff));
    return bytes;
  endfunction

  function automatic octets_t cipher(octets_t sdu, octets_t keystream);
    octets_t bytes;
    foreach (sdu[i])
      bytes.push_back(sdu[i] ^ keystream[i]);
    return bytes;
  endfunction

  // Take, cut or stop for R bytes left, S unsent data bytes and header h
  function automatic decision_t decide(int remaining, int unsent, int header,
                                       output int data_bytes, output int subheader);
    int whole;
    whole = header + unsent;
    subheader = mac_subheader_bytes(whole);
    data_bytes = unsent;
    if (remaining >= subheader + whole)
      return TAKE;

    // A cut sizes its subheader from R, so L = 255 can come with F = 1
    subheader = (remaining - 2 <= 255) ? 2 : 3;
    data_bytes = remaining - subheader - header;
    if (remaining >= subheader + header + CUT_MIN_DATA)
      return CUT;

    data_bytes = 0;
    return STOP;
  endfunction

  // Configuration words

  function automatic logic [127:0] settings_word(bit enable, bit pdcp_sn18, bit rlc_sn18,
                                                 int lcid, int level, int lcg,
                                                 int pbr_step, int bucket_size,
                                                 int poll_pdu, int poll_byte);
    logic [127:0] word;
    word = '0;
    word[3:0] = OP_SETTINGS;
    word[8] = enable;
    word[9] = pdcp_sn18;
    word[10] = rlc_sn18;
    word[21:16] = lcid[5:0];
    word[27:24] = level[3:0];
    word[30:28] = lcg[2:0];
    word[47:32] = pbr_step[15:0];
    word[67:48] = bucket_size[19:0];
    word[79:72] = poll_pdu[7:0];
    word[99:80] = poll_byte[19:0];
    return word;
  endfunction

  function automatic logic [127:0] geometry_word(int ring_base, int ring_size, int desc_base,
                                                 int desc_size, int rlc_sn_next);
    logic [127:0] word;
    word = '0;
    word[3:0] = OP_GEOMETRY;
    word[23:16] = ring_base[7:0];
    word[31:24] = ring_size[7:0];
    word[38:32] = desc_base[6:0];
    word[46:40] = desc_size[6:0];
    word[65:48] = rlc_sn_next[17:0];
    return word;
  endfunction

  function automatic logic [127:0] status_request_word();
    logic [127:0] word;
    word = '0;
    word[3:0] = OP_STATUS;
    return word;
  endfunction

  // A stored RLC PDU
  class ulpa_pdu;
    int      id;
    int      channel;
    int      length;
    int      lines;
    int      rlc_sn;
    int      pdcp_sn;
    octets_t rlc_sdu;
    longint  stored_cycle;
    longint  margin;
    bit      seen;

    function new(int id, int channel);
      this.id = id;
      this.channel = channel;
      stored_cycle = NOT_STORED;
      margin = PUBLISH_MARGIN;
      seen = 0;
    endfunction
  endclass

  // Everything the model keeps per channel
  class ulpa_channel;
    bit     enable;
    bit     pdcp_sn18;
    bit     rlc_sn18;
    int     lcid;
    int     level;
    int     lcg;
    int     pbr_step;
    int     bucket_size;
    int     poll_pdu;
    int     poll_byte;
    int     ring_base;
    int     ring_size;
    int     desc_base;
    int     desc_size;

    longint bj;
    int     rlc_sn_next;
    int     segment_offset;
    int     poll_pdus;
    longint poll_bytes;
    int     last_polled_sn;

    ulpa_pdu pdus[$];

    // Running totals, not wrapped
    longint lines_allocated;
    longint descs_allocated;
    longint lines_released;
    longint descs_released;
    longint lines_reported;
    longint descs_reported;
    longint drops;
    longint drop_cycles[$];
    int     drop_lines[$];

    function new();
      clear();
    endfunction

    function void clear();
      enable = 0;
      pdcp_sn18 = 0;
      rlc_sn18 = 0;
      lcid = 0;
      level = 0;
      lcg = 0;
      pbr_step = 0;
      bucket_size = 0;
      poll_pdu = 0;
      poll_byte = 0;
      ring_base = 0;
      ring_size = 0;
      desc_base = 0;
      desc_size = 0;
      bj = 0;
      rlc_sn_next = 0;
      segment_offset = 0;
      poll_pdus = 0;
      poll_bytes = 0;
      last_polled_sn = 0;
      pdus.delete();
      lines_allocated = 0;
      descs_allocated = 0;
      lines_released = 0;
      descs_released = 0;
      lines_reported = 0;
      descs_reported = 0;
      drops = 0;
      drop_cycles.delete();
      drop_lines.delete();
    endfunction

    function int ring_lines();
      return 8 * ring_size;
    endfunction

    function int ring_descs();
      return 8 * desc_size;
    endfunction

    // Releases that the fabric may count on, from MAC PDUs or from status
    function longint lines_known_released();
      return (lines_reported > lines_released) ? lines_reported : lines_released;
    endfunction

    function longint descs_known_released();
      return (descs_reported > descs_released) ? descs_reported : descs_released;
    endfunction

    function longint free_lines();
      return ring_lines() - (lines_allocated - lines_known_released());
    endfunction

    function longint free_descs();
      return ring_descs() - (descs_allocated - descs_known_released());
    endfunction

    function bit is_empty();
      return (descs_allocated == descs_released) && (lines_allocated == lines_released);
    endfunction

    function longint stored_bytes(longint before_cycle);
      longint total;
      total = 0;
      foreach (pdus[i])
        if (pdus[i].stored_cycle < before_cycle)
          total += pdus[i].length;
      if (total > 0)
        total -= segment_offset;
      return total;
    endfunction
  endclass

  // A subPDU as parsed from an observed MAC PDU
  typedef struct {
    int  offset;
    int  lcid;
    int  length;
    bit  poll;
    int  si;
    int  sn;
    int  so;
  } observed_subpdu_t;

  class ulpa_model;
    int          num_channels;
    ulpa_channel channel[CHANNEL_SLOTS];
    int          status_requests;
    underrun_t   underrun;
    string       trace[$];

    // Per grant: subPDUs so far, where the observed padding starts (-1 for
    // none), and whether the first look at a head is still to come
    local int    subpdus;
    local int    padding_at;
    local bit    first_look;

    function new(int num_channels = CHANNEL_SLOTS);
      this.num_channels = num_channels;
      foreach (channel[c])
        channel[c] = new();
      status_requests = 0;
      underrun = NO_UNDERRUN;
    endfunction

    function void reset();
      foreach (channel[c])
        channel[c].clear();
      status_requests = 0;
      trace.delete();
    endfunction

    // Configuration packet, applied with the channel's state as the ports know it
    function void configure(int index, logic [127:0] word);
      ulpa_channel c;
      bit empty;
      if (index >= num_channels)
        return;
      if (word[3:0] == OP_STATUS) begin
        status_requests++;
        return;
      end
      c = channel[index];
      empty = c.is_empty();

      if (word[3:0] == OP_SETTINGS) begin
        c.enable = word[8];
        if (empty) begin
          c.pdcp_sn18 = word[9];
          c.rlc_sn18 = word[10];
          c.rlc_sn_next &= sn_mask(c.rlc_sn18);
        end
        c.lcid = int'(word[21:16]);
        c.level = int'(word[27:24]);
        c.lcg = int'(word[30:28]);
        c.pbr_step = int'(word[47:32]);
        c.bucket_size = int'(word[67:48]);
        c.poll_pdu = int'(word[79:72]);
        c.poll_byte = int'(word[99:80]);
      end else if (word[3:0] == OP_GEOMETRY) begin
        if (c.enable || !empty)
          return;
        c.ring_base = int'(word[23:16]);
        c.ring_size = int'(word[31:24]);
        c.desc_base = int'(word[38:32]);
        c.desc_size = int'(word[46:40]);
        c.rlc_sn_next = int'(word[65:48]) & sn_mask(c.rlc_sn18);
        c.segment_offset = 0;
        c.poll_pdus = 0;
        c.poll_bytes = 0;
      end
    endfunction

    // First beat of an SDU. Grants in flight may release lines that the
    // ports have not shown yet, so a verdict that depends on them is left open.
    function admission_t judge(int index, int sdu_length, bit grants_in_flight);
      ulpa_channel c;
      int lines;
      if (index >= num_channels)
        return DROP_UNCOUNTED;
      c = channel[index];
      if (!c.enable || sdu_length == 0 || sdu_length > MAX_SDU_BYTES)
        return DROP;
      lines = lines_for(pdu_length(sdu_length, c.pdcp_sn18, c.rlc_sn18));
      if (lines <= c.free_lines() && c.free_descs() >= 1)
        return ADMIT;
      return grants_in_flight ? UNDECIDED : DROP;
    endfunction

    function int sdu_lines(int index, int sdu_length);
      ulpa_channel c;
      c = channel[index % CHANNEL_SLOTS];
      return lines_for(pdu_length(sdu_length, c.pdcp_sn18, c.rlc_sn18));
    endfunction

    function ulpa_pdu admit(int index, int id, int sdu_length, int pdcp_sn, octets_t ciphered);
      ulpa_channel c;
      ulpa_pdu pdu;
      octets_t header;
      c = channel[index];
      pdu = new(id, index);
      pdu.pdcp_sn = pdcp_sn & sn_mask(c.pdcp_sn18);
      pdu.rlc_sn = c.rlc_sn_next;
      c.rlc_sn_next = (c.rlc_sn_next + 1) & sn_mask(c.rlc_sn18);
      header = pdcp_header(pdu.pdcp_sn, c.pdcp_sn18);
      pdu.rlc_sdu = {header, ciphered};
      pdu.length = rlc_header_bytes(c.rlc_sn18) + pdu.rlc_sdu.size();
      pdu.lines = lines_for(pdu.length);
      c.lines_allocated += pdu.lines;
      c.descs_allocated += 1;
      c.pdus.push_back(pdu);
      return pdu;
    endfunction

    function void drop(int index, int sdu_length, longint cycle);
      ulpa_channel c;
      int lines;
      if (index >= num_channels)
        return;
      c = channel[index];
      lines = lines_for(pdu_length(sdu_length, c.pdcp_sn18, c.rlc_sn18));
      c.lines_allocated += lines;
      c.lines_released += lines;
      c.descs_allocated += 1;
      c.descs_released += 1;
      c.drops += 1;
      c.drop_cycles.push_back(cycle);
      c.drop_lines.push_back(lines);
      while (c.drop_cycles.size() > 64) begin
        void'(c.drop_cycles.pop_front());
        void'(c.drop_lines.pop_front());
      end
    endfunction

    // Status credits, unwrapped against the totals that we know
    function void note_credits(int index, int lines16, int descs16);
      ulpa_channel c;
      longint value;
      c = channel[index];
      value = unwrap16(lines16, c.lines_released);
      if (value > c.lines_reported && value <= c.lines_allocated)
        c.lines_reported = value;
      value = unwrap16(descs16, c.descs_released);
      if (value > c.descs_reported && value <= c.descs_allocated)
        c.descs_reported = value;
    endfunction

    static function longint unwrap16(int value, longint reference);
      longint base;
      longint result;
      base = reference - 32768;
      if (base < 0)
        base = 0;
      result = base + ((longint'(value) - base) & 16'hffff);
      return result;
    endfunction

    function int channel_of_lcid(int lcid);
      for (int i = 0; i < num_channels; i++)
        if (channel[i].enable && channel[i].lcid == lcid)
          return i;
      for (int i = 0; i < num_channels; i++)
        if (channel[i].lcid == lcid)
          return i;
      return -1;
    endfunction

    // Split an observed MAC PDU into its subPDUs, as far as it parses
    function void parse(octets_t bytes, output observed_subpdu_t list[$]);
      int at;
      list.delete();
      at = 0;
      while (at + 2 < bytes.size() && bytes[at] != PADDING_SUBHEADER) begin
        observed_subpdu_t item;
        int index;
        int header_at;
        bit sn18;
        item.offset = at;
        item.lcid = bytes[at] & 8'h3f;
        if (bytes[at][6]) begin
          item.length = (int'(bytes[at + 1]) << 8) | bytes[at + 2];
          header_at = at + 3;
        end else begin
          item.length = bytes[at + 1];
          header_at = at + 2;
        end
        index = channel_of_lcid(item.lcid);
        if (index < 0 || header_at + 3 > bytes.size() || (bytes[at] & 8'h80) != 0)
          break;
        sn18 = channel[index].rlc_sn18;
        item.poll = bytes[header_at][6];
        item.si = (bytes[header_at] >> 4) & 3;
        if (sn18)
          item.sn = ((bytes[header_at] & 3) << 16) | (int'(bytes[header_at + 1]) << 8) | bytes[header_at + 2];
        else
          item.sn = ((bytes[header_at] & 8'h0f) << 8) | bytes[header_at + 1];
        item.so = 0;
        if (item.si >= 2 && header_at + rlc_header_bytes(sn18) + 1 < bytes.size())
          item.so = (int'(bytes[header_at + rlc_header_bytes(sn18)]) << 8)
                    | bytes[header_at + rlc_header_bytes(sn18) + 1];
        list.push_back(item);
        at = header_at + item.length;
      end
    endfunction

    // Whether the channel's head PDU would stop the grant
    local function bit head_stops(ulpa_channel c, int remaining);
      int data_bytes;
      int subheader;
      int header;
      header = rlc_header_bytes(c.rlc_sn18) + ((c.segment_offset > 0) ? 2 : 0);
      return decide(remaining, c.pdus[0].rlc_sdu.size() - c.segment_offset, header,
                    data_bytes, subheader) == STOP;
    endfunction

    // Whether the grant could still end in padding right here with the
    // head of channel `skip` unseen. It could not once a later visit finds
    // a head that is surely published and does not stop. Heads that may be
    // unpublished are passed over, and so is the skipped channel's head in
    // round two.
    local function bit may_end_without(int order[$], int from, int round, int skip, int remaining,
                                       longint grant_cycle, longint end_cycle);
      for (int r = round; r <= 2; r++)
        for (int k = (r == round) ? from + 1 : 0; k < order.size(); k++) begin
          ulpa_channel c;
          ulpa_pdu pdu;
          c = channel[order[k]];
          if (!c.enable || (r == 1 && c.bj <= 0) || c.pdus.size() == 0)
            continue;
          pdu = c.pdus[0];
          if (pdu.stored_cycle >= end_cycle)
            continue;
          if (head_stops(c, remaining))
            return 1;
          if (order[k] != skip && (pdu.seen || pdu.stored_cycle + pdu.margin <= grant_cycle))
            return 0;
        end
      return 1;
    endfunction

    // Whether the trimmer could see the channel's head PDU. Surely stored
    // PDUs are seen, PDUs stored after the MAC PDU ended are not, and for
    // the rest the observed MAC PDU decides: a subPDU of the head at this
    // position, or padding from here where the head would stop the grant.
    // Such a stop marks the head as seen only when the grant without it
    // would have sent more, and it is the last decision of the grant.
    local function bit head_visible(ulpa_channel c, longint grant_cycle, longint end_cycle,
                                    observed_subpdu_t observed[$], int position,
                                    int order[$], int k, int round, int remaining, int offset);
      ulpa_pdu pdu;
      bit visible;
      bit sure;
      bit first;
      first = first_look;
      first_look = 0;
      if (c.pdus.size() == 0)
        return 0;
      pdu = c.pdus[0];
      if (pdu.seen)
        return 1;
      if (pdu.stored_cycle + pdu.margin <= grant_cycle) begin
        pdu.seen = 1;
        return 1;
      end
      if (pdu.stored_cycle >= end_cycle)
        return 0;

      visible = 0;
      sure = 1;
      if (position < observed.size() && observed[position].lcid == c.lcid
          && observed[position].sn == pdu.rlc_sn) begin
        visible = 1;
      end else if (position == observed.size() && offset == padding_at && head_stops(c, remaining)) begin
        visible = 1;
        sure = !may_end_without(order, k, round, order[k], remaining, grant_cycle, end_cycle);
        trace.push_back($sformatf("head of channel %0d stored at %0d may stop the grant at %0d%s",
                                  order[k], pdu.stored_cycle, offset, sure ? "" : ", or be unseen"));
      end
      if (visible && sure)
        pdu.seen = 1;

      // The first look of a grant is at the first channel with credit, and
      // its view of that head is the one that decides the underrun
      if (first && sure && underrun == MAYBE_UNDERRUN)
        underrun = visible ? NO_UNDERRUN : UNDERRUN;
      return visible;
    endfunction

    // Whether a PDU follows the head, for the poll on an emptied channel
    local function bit next_visible(ulpa_channel c, longint grant_cycle, longint end_cycle,
                                    bit observed_poll, bit known_poll);
      ulpa_pdu pdu;
      if (c.pdus.size() < 2)
        return 0;
      pdu = c.pdus[1];
      if (pdu.seen)
        return 1;
      if (pdu.stored_cycle + pdu.margin <= grant_cycle) begin
        pdu.seen = 1;
        return 1;
      end
      if (pdu.stored_cycle >= end_cycle)
        return 0;
      if (known_poll)
        return 0;
      if (!observed_poll)
        pdu.seen = 1;
      return !observed_poll;
    endfunction

    // LCP visiting order, by priority and then channel number
    function void visiting_order(output int order[$]);
      order.delete();
      for (int p = 0; p < 16; p++)
        for (int i = 0; i < num_channels; i++)
          if (channel[i].level == p)
            order.push_back(i);
    endfunction

    // Staging underrun of a grant: the first channel in visiting order that
    // is enabled and has a grown Bj above 0 holds no published PDU. A PDU
    // stored close to the grant may or may not count.
    function underrun_t first_credit_underrun(longint grant_cycle, longint end_cycle, int order[$]);
      foreach (order[k]) begin
        ulpa_channel c;
        c = channel[order[k]];
        if (!c.enable || c.bj <= 0)
          continue;
        if (c.pdus.size() == 0 || c.pdus[0].stored_cycle >= end_cycle)
          return UNDERRUN;
        if (c.pdus[0].seen || c.pdus[0].stored_cycle + c.pdus[0].margin <= grant_cycle)
          return NO_UNDERRUN;
        return MAYBE_UNDERRUN;
      end
      return NO_UNDERRUN;
    endfunction

    // Build one MAC PDU and move the channels on. The trace keeps one line
    // per decision for diagnostics.
    function octets_t trim(int grant_bytes, longint grant_cycle, longint end_cycle,
                           octets_t observed_bytes);
      octets_t bytes;
      observed_subpdu_t observed[$];
      int order[$];
      int remaining;
      bit stopped;

      parse(observed_bytes, observed);
      trace.delete();
      padding_at = 0;
      if (observed.size() > 0)
        padding_at = observed[$].offset + ((observed_bytes[observed[$].offset] & 8'h40) ? 3 : 2)
                     + observed[$].length;
      if (padding_at >= observed_bytes.size() || observed_bytes[padding_at] != PADDING_SUBHEADER)
        padding_at = -1;
      first_look = 1;
      subpdus = 0;

      // Bj grows at the start of every grant
      for (int i = 0; i < num_channels; i++) begin
        ulpa_channel c;
        c = channel[i];
        if (c.enable) begin
          c.bj += c.pbr_step;
          if (c.bj > c.bucket_size)
            c.bj = c.bucket_size;
        end
      end

      visiting_order(order);
      underrun = UNDERRUN_FLAG ? first_credit_underrun(grant_cycle, end_cycle, order) : NO_UNDERRUN;
      remaining = grant_bytes;
      stopped = 0;

      // Round one, channels with Bj above 0
      foreach (order[k]) begin
        ulpa_channel c;
        c = channel[order[k]];
        if (stopped)
          break;
        if (!c.enable || c.bj <= 0)
          continue;
        while (!stopped && c.bj > 0
               && head_visible(c, grant_cycle, end_cycle, observed, subpdus, order, k, 1, remaining, bytes.size()))
          stopped = emit(order[k], remaining, bytes, grant_cycle, end_cycle, observed, 1);
      end

      // Round two, every channel with a PDU left
      foreach (order[k]) begin
        ulpa_channel c;
        c = channel[order[k]];
        if (stopped)
          break;
        if (!c.enable)
          continue;
        while (!stopped
               && head_visible(c, grant_cycle, end_cycle, observed, subpdus, order, k, 2, remaining, bytes.size()))
          stopped = emit(order[k], remaining, bytes, grant_cycle, end_cycle, observed, 2);
      end

      // Padding
      if (remaining > 0) begin
        bytes.push_back(octet_t'(PADDING_SUBHEADER));
        repeat (remaining - 1)
          bytes.push_back(8'h00);
        trace.push_back($sformatf("padding %0d bytes at %0d", remaining, bytes.size() - remaining));
      end
      return bytes;
    endfunction

    // One take, cut or stop on the channel's head PDU, returning 1 when the grant ends
    local function bit emit(int index, inout int remaining, inout octets_t bytes,
                            input longint grant_cycle, input longint end_cycle,
                            input observed_subpdu_t observed[$], input int round);
      ulpa_channel c;
      ulpa_pdu pdu;
      decision_t choice;
      int unsent;
      int header;
      int data_bytes;
      int subheader;
      int length;
      int start;
      bit poll;
      bit [1:0] si;
      bit counted_poll;
      bit observed_poll;

      c = channel[index];
      pdu = c.pdus[0];
      unsent = pdu.rlc_sdu.size() - c.segment_offset;
      header = rlc_header_bytes(c.rlc_sn18) + ((c.segment_offset > 0) ? 2 : 0);
      choice = decide(remaining, unsent, header, data_bytes, subheader);
      if (choice == STOP) begin
        trace.push_back($sformatf("stop on channel %0d with R = %0d", index, remaining));
        return 1;
      end

      length = header + data_bytes;
      if (choice == TAKE)
        si = (c.segment_offset > 0) ? 2'b10 : 2'b00;
      else
        si = (c.segment_offset > 0) ? 2'b11 : 2'b01;

      // Poll counters
      c.poll_pdus++;
      c.poll_bytes += data_bytes;
      counted_poll = (c.poll_pdu != 0 && c.poll_pdus >= c.poll_pdu)
                     || (c.poll_byte != 0 && c.poll_bytes >= c.poll_byte);
      observed_poll = (subpdus < observed.size()) ? observed[subpdus].poll : 0;
      poll = counted_poll;
      if (choice == TAKE && !next_visible(c, grant_cycle, end_cycle, observed_poll, counted_poll))
        poll = 1;
      if (poll) begin
        c.poll_pdus = 0;
        c.poll_bytes = 0;
        c.last_polled_sn = pdu.rlc_sn;
      end

      // Subheader, RLC header, SO and data
      start = bytes.size();
      bytes = {bytes, mac_subheader(c.lcid, length, subheader == 3)};
      bytes = {bytes, rlc_header(pdu.rlc_sn, c.rlc_sn18, poll, si)};
      if (c.segment_offset > 0) begin
        bytes.push_back(octet_t'((c.segment_offset >> 8) & 8'hff));
        bytes.push_back(octet_t'(c.segment_offset & 8'hff));
      end
      for (int i = 0; i < data_bytes; i++)
        bytes.push_back(pdu.rlc_sdu[c.segment_offset + i]);

      trace.push_back($sformatf("%s at %0d round %0d channel %0d LCID %0d SN %0d SO %0d L %0d P %0d R %0d Bj %0d (SDU %0d, %0d bytes stored at %0d)",
                                choice == TAKE ? "take" : "cut", start, round, index, c.lcid,
                                pdu.rlc_sn, c.segment_offset, length, poll, remaining, c.bj,
                                pdu.id, pdu.length, pdu.stored_cycle));

      remaining -= subheader + length;
      subpdus++;
      c.bj -= length;
      if (c.bj < BJ_FLOOR)
        c.bj = BJ_FLOOR;

      if (choice == CUT) begin
        c.segment_offset += data_bytes;
        return 1;
      end

      c.segment_offset = 0;
      c.lines_released += pdu.lines;
      c.descs_released += 1;
      void'(c.pdus.pop_front());
      return 0;
    endfunction

    // Ranges of the fields of status beat `beat`, sampled at some cycle from
    // `earliest` to `cycle`. With grants in flight the trimmer may have taken up
    // to `grant_bytes_in_flight` bytes and the assembler may have released lines
    // that no MAC PDU showed yet.
    function void status_fields(int beat, longint earliest, longint cycle, bit grants_in_flight,
                                longint grant_bytes_in_flight, output status_field_t fields[$]);
      status_field_t field;
      fields.delete();
      if (beat == 0) begin
        for (int g = 0; g < 8; g++) begin
          longint low;
          longint high;
          low = 0;
          high = 0;
          for (int i = 0; i < num_channels; i++)
            if (channel[i].lcg == g) begin
              low += channel[i].stored_bytes(earliest - PUBLISH_MARGIN + 1);
              high += channel[i].stored_bytes(cycle);
            end
          low -= grant_bytes_in_flight;
          if (low < 0)
            low = 0;
          field = status_field(16 * g, 16, low, high, 0, 1,
                               $sformatf("buffered bytes of LCG %0d", g));
          fields.push_back(field);
        end
      end else if (beat >= 2) begin
        for (int half = 0; half < 2; half++) begin
          int index;
          ulpa_channel c;
          longint recent;
          longint recent_lines;
          index = 2 * (beat - 2) + half;
          c = channel[index];
          recent = 0;
          recent_lines = 0;
          foreach (c.drop_cycles[k])
            if (c.drop_cycles[k] + DROP_MARGIN > earliest) begin
              recent++;
              recent_lines += c.drop_lines[k];
            end
          field = status_field(64 * half, 16, c.lines_released - recent_lines, c.lines_released, 1, 0,
                               $sformatf("lines released of channel %0d", index));
          if (grants_in_flight)
            field.high = c.lines_allocated;
          fields.push_back(field);
          field = status_field(64 * half + 16, 16, c.descs_released - recent, c.descs_released, 1, 0,
                               $sformatf("descriptors released of channel %0d", index));
          if (grants_in_flight)
            field.high = c.descs_allocated;
          fields.push_back(field);
          field = status_field(64 * half + 32, 12, c.drops - recent, c.drops, 1, 0,
                               $sformatf("SDUs dropped of channel %0d", index));
          fields.push_back(field);
          field = status_field(64 * half + 44, 18, c.last_polled_sn, c.last_polled_sn, 0, 0,
                               $sformatf("last polled SN of channel %0d", index));
          field.any = grants_in_flight;
          fields.push_back(field);
          field = status_field(64 * half + 62, 2, 0, 0, 0, 0,
                               $sformatf("spare bits of channel %0d", index));
          fields.push_back(field);
        end
      end
    endfunction

    // Compare one observed field with its range, giving an empty string when it fits
    static function string check_field(status_field_t field, logic [127:0] data);
      longint value;
      longint span;
      longint limit;
      value = 0;
      for (int b = 0; b < field.width; b++)
        value |= longint'(data[field.lsb + b]) << b;
      if (field.any)
        return "";
      if (field.wraps) begin
        span = field.high - field.low;
        if (((value - field.low) & ((64'sd1 <<< field.width) - 1)) <= span)
          return "";
      end else if (field.saturates) begin
        limit = (64'sd1 <<< field.width) - 1;
        if (value >= ((field.low < limit) ? field.low : limit)
            && value <= ((field.high < limit) ? field.high : limit))
          return "";
      end else if (value >= field.low && value <= field.high) begin
        return "";
      end
      return $sformatf("%s is %0d, expected %0d to %0d", field.name, value, field.low, field.high);
    endfunction
  endclass

endpackage
