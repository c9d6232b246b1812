// ============================================================================
// mse_tb_model_pkg.sv
// Frame, register and packet number model of the engine
// ============================================================================
package mse_tb_model_pkg;

  import mse_tb_gcm_pkg::*;

  typedef enum int {
    FRAME_BYPASS,
    FRAME_ENCRYPT,
    FRAME_DISCARD
  } frame_kind_e;

  localparam bit [63:0]   PN_LAST      = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam bit [31:0]   ID_VALUE     = 32'h4D53_4554;
  localparam bit [15:0]   VXLAN_PORT   = 16'd4789;

  // register map
  localparam bit [15:0] ADDR_ID        = 16'h0000;
  localparam bit [15:0] ADDR_STATUS    = 16'h0001;
  localparam bit [15:0] ADDR_ENCRYPTED = 16'h0002;
  localparam bit [15:0] ADDR_BYPASSED  = 16'h0003;
  localparam bit [15:0] ADDR_DISCARDED = 16'h0004;
  localparam bit [15:0] ADDR_STAGE     = 16'h0010;
  localparam bit [15:0] ADDR_COMMAND   = 16'h0020;
  localparam bit [15:0] ADDR_ATTR      = 16'h0100;
  localparam bit [15:0] ADDR_PN        = 16'h0200;
  localparam bit [15:0] ADDR_SCI       = 16'h0400;

  localparam bit [2:0] TABLE_KEY  = 3'd0;
  localparam bit [2:0] TABLE_HPOW = 3'd1;
  localparam bit [2:0] TABLE_SALT = 3'd2;
  localparam bit [2:0] TABLE_PN   = 3'd3;
  localparam bit [2:0] TABLE_SCI  = 3'd4;

  // conditions of a frame cut before U + 8
  localparam int CUT_PLAIN          = 0;
  localparam int CUT_FIRST_FRAGMENT = 1;
  localparam int CUT_SHORT_UDP      = 2;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that a seed gives the same traffic
  // in every simulator and on netlists, whatever $urandom does there.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 64'h1;
    repeat (4)
      void'(random_next());
  endfunction

  function automatic bit [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_range(int low, int high);
    bit [63:0] value;
    value = random_next();
    return low + int'(value[62:31] % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [7:0] random_byte();
    bit [63:0] value;
    value = random_next();
    return value[47:40];
  endfunction

  function automatic bit [255:0] random_wide();
    bit [255:0] value;
    for (int i = 0; i < 4; i++)
      value[64 * i +: 64] = random_next();
    return value;
  endfunction

  // ==========================================================================
  // Byte helpers
  // ==========================================================================

  function automatic bit [7:0] byte_at(byte_q_t data, int index);
    if (index < 0 || index >= data.size())
      return 8'h00;
    return data[index];
  endfunction

  function automatic bit [15:0] word_at(byte_q_t data, int index);
    return {byte_at(data, index), byte_at(data, index + 1)};
  endfunction

  function automatic void put_word(ref byte_q_t data, input int index, input bit [15:0] value);
    data[index]     = value[15:8];
    data[index + 1] = value[7:0];
  endfunction

  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = 17'(a) + 17'(b);
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic bit [15:0] ipv4_checksum(byte_q_t data, int start, int length);
    bit [15:0] sum;
    sum = 16'h0;
    for (int i = 0; i < length; i += 2)
      if (i != 10)
        sum = ones_add(sum, word_at(data, start + i));
    return ~sum;
  endfunction

  // ==========================================================================
  // Frame record
  // ==========================================================================

  class frame_record;
    int          id;
    bit [7:0]    sa;
    byte_q_t     data;
    string       label;

    // filled by the model
    frame_kind_e kind;
    bit          force_discard;
    bit          expect_bypass;
    bit          expect_discard;
    byte_q_t     expected;
    bit          expected_error;
    int          byte_source[$];
    bit [63:0]   pn;
    int          inserted_beats;
    int          udp_start;
    int          tag_stall;
    int          icv_stall;

    // expected result from a case file
    bit          file_given;
    bit          file_error;
    byte_q_t     file_expected;

    // filled by the bench
    longint      accept_cycle[$];
    longint      last_departure[$];
    int          latency_max;
    int          hold_after_beats;
    bit          tuser_noise;
    int          pause_after_beats;
    int          pause_cycles;
    bit          back_to_back;
    bit          after_mismatch;
    int          tag_left;
    int          icv_left;
    bit          schedule_missed;

    function new(int id, bit [7:0] sa, byte_q_t data, string label);
      this.id                = id;
      this.sa                = sa;
      this.data              = data;
      this.label             = label;
      this.hold_after_beats  = -1;
      this.pause_after_beats = -1;
      this.latency_max       = 0;
    endfunction

    function int beats();
      return (data.size() + 3) / 4;
    endfunction
  endclass

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class engine_model;
    bit [5:0]    attr[256];
    bit [255:0]  key[256];
    bit [511:0]  hpow[256];
    bit [95:0]   salt[256];
    bit [31:0]   ssci[256];
    bit [63:0]   pn[256];
    bit [63:0]   sci[256];
    bit [31:0]   stage[16];
    bit          write_refused;
    int unsigned encrypted;
    int unsigned bypassed;
    int unsigned discarded;

    // H, H^2, H^3 and H^4 as software writes them
    function bit [511:0] key_powers(bit [255:0] key);
      return hash_powers(hash_subkey(key));
    endfunction

    // A core reset clears the SA attributes and counters, not the tables.
    function void core_reset();
      foreach (attr[s])
        attr[s] = 6'h00;
      encrypted     = 0;
      bypassed      = 0;
      discarded     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    // Returns 1 for a VXLAN frame, 2 for a malformed one (an IPv4 first
    // fragment or a UDP length below 30 to port 4789) and 0 for any other.
    function int classify(byte_q_t frame, output int ether_end, output int udp_start,
                          output bit ipv4);
      bit [15:0] ether_type;
      bit [7:0]  first;
      bit        first_fragment;
      int        e;
      int        u;

      ether_end = 0;
      udp_start = 0;
      ipv4      = 1'b0;
      first_fragment = 1'b0;
      e         = 14;
      ether_type = word_at(frame, 12);
      if (ether_type == 16'h8100) begin
        ether_type = word_at(frame, 16);
        e = 18;
      end
      first = byte_at(frame, e);

      if (ether_type == 16'h0800) begin
        if (first[7:4] != 4'd4 || first[3:0] < 4'd5)
          return 0;
        if (byte_at(frame, e + 9) != 8'd17)
          return 0;
        if (word_at(frame, e + 6) & 16'h1FFF)
          return 0;
        first_fragment = (byte_at(frame, e + 6) & 8'h20) != 0;
        u = e + 4 * int'(first[3:0]);
        ipv4 = 1'b1;
      end else if (ether_type == 16'h86DD) begin
        if (first[7:4] != 4'd6 || byte_at(frame, e + 6) != 8'd17)
          return 0;
        u = e + 40;
      end else begin
        return 0;
      end

      // Cut before U + 8, a frame is passed even as a first fragment or with
      // a UDP length below 30, since it holds no inner byte.
      if (frame.size() < u + 8 || word_at(frame, u + 2) != VXLAN_PORT)
        return 0;
      ether_end = e;
      udp_start = u;
      if (first_fragment || word_at(frame, u + 4) < 16'd30)
        return 2;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Frame transform
    // ------------------------------------------------------------------------

    function void process(frame_record record);
      byte_q_t    frame;
      byte_q_t    sectag;
      byte_q_t    aad;
      byte_q_t    plain;
      byte_q_t    cipher;
      int         class_code;
      bit         ipv4;
      int         e;
      int         u;
      int         inner;
      int         secure_length;
      int         present;
      int         grow;
      bit [7:0]   s;
      bit [63:0]  number;
      bit [95:0]  iv;
      bit [127:0] tag;
      bit [15:0]  old_length;
      bit [15:0]  new_length;

      frame = record.data;
      s     = record.sa;
      record.expected       = {};
      record.byte_source    = {};
      record.expected_error = 1'b0;
      record.inserted_beats = 0;
      record.udp_start      = -1;
      record.tag_stall      = 0;
      record.icv_stall      = 0;

      class_code = classify(frame, e, u, ipv4);
      if (class_code == 0) begin
        record.kind     = FRAME_BYPASS;
        record.expected = frame;
        foreach (frame[i])
          record.byte_source.push_back(i);
        bypassed++;
        return;
      end
      record.udp_start = u;

      if (class_code == 2 || !attr[s][0] || pn[s] == PN_LAST || record.force_discard) begin
        record.kind = FRAME_DISCARD;
        discarded++;
        return;
      end

      record.kind = FRAME_ENCRYPT;
      encrypted++;
      number    = pn[s];
      record.pn = number;
      pn[s]     = number + 64'd1;

      inner         = u + 16;
      secure_length = int'(word_at(frame, u + 4)) - 28;
      present       = frame.size() - (inner + 12);
      grow          = attr[s][3] ? 32 : 24;
      record.inserted_beats = attr[s][3] ? 8 : 6;

      // outer rewrites
      if (ipv4) begin
        old_length = word_at(frame, e + 2);
        new_length = old_length + 16'(grow);
        put_word(frame, e + 2, new_length);
        put_word(frame, e + 10,
                 ~ones_add(ones_add(~word_at(frame, e + 10), ~old_length), new_length));
      end else begin
        put_word(frame, e + 4, word_at(frame, e + 4) + 16'(grow));
      end
      put_word(frame, u + 4, word_at(frame, u + 4) + 16'(grow));
      put_word(frame, u + 6, 16'h0000);

      // A frame that ends at or before the insertion point carries no SecTAG,
      // since its output ends with its own last byte.
      if (present <= 0) begin
        record.inserted_beats = 0;
        record.expected       = frame;
        record.expected_error = 1'b1;
        foreach (frame[i])
          record.byte_source.push_back(i);
        return;
      end

      // SecTAG
      record.tag_stall = attr[s][3] ? 4 : 2;
      sectag.push_back(8'h88);
      sectag.push_back(8'hE5);
      sectag.push_back({1'b0, attr[s][4], attr[s][3], attr[s][5], 1'b1, 1'b1, attr[s][2:1]});
      sectag.push_back(secure_length < 48 ? 8'(secure_length) : 8'h00);
      for (int i = 3; i >= 0; i--)
        sectag.push_back(number[8 * i +: 8]);
      if (attr[s][3])
        for (int i = 7; i >= 0; i--)
          sectag.push_back(sci[s][8 * i +: 8]);

      for (int i = 0; i < 12; i++)
        aad.push_back(frame[inner + i]);
      aad = {aad, sectag};
      plain = frame[inner + 12 : $];

      iv     = salt[s] ^ {ssci[s], number};
      cipher = ctr_encrypt(key[s], iv, plain, secure_length);
      for (int i = secure_length; i < cipher.size(); i++)
        cipher[i] = 8'h00;

      for (int i = 0; i < inner + 12; i++) begin
        record.expected.push_back(frame[i]);
        record.byte_source.push_back(i);
      end
      foreach (sectag[i]) begin
        record.expected.push_back(sectag[i]);
        record.byte_source.push_back(-1);
      end
      foreach (cipher[i]) begin
        record.expected.push_back(cipher[i]);
        record.byte_source.push_back(inner + 12 + i);
      end

      if (present == secure_length) begin
        record.icv_stall = 4;
        tag = gcm_tag(key[s], hpow[s][127:0], iv, aad, cipher);
        for (int i = 15; i >= 0; i--) begin
          record.expected.push_back(tag[8 * i +: 8]);
          record.byte_source.push_back(-1);
        end
      end else begin
        record.expected_error = 1'b1;
        record.inserted_beats = attr[s][3] ? 4 : 2;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit [31:0] read_register(bit [15:0] address);
      bit [7:0] s;
      s = address[8:1];
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_STATUS)
        return {31'h0, write_refused};
      if (address == ADDR_ENCRYPTED)
        return encrypted;
      if (address == ADDR_BYPASSED)
        return bypassed;
      if (address == ADDR_DISCARDED)
        return discarded;
      if (address >= ADDR_STAGE && address < ADDR_STAGE + 16)
        return stage[address[3:0]];
      if (address >= ADDR_ATTR && address < ADDR_ATTR + 256)
        return {26'h0, attr[address[7:0]]};
      if (address >= ADDR_PN && address < ADDR_PN + 512)
        return address[0] ? pn[s][63:32] : pn[s][31:0];
      if (address >= ADDR_SCI && address < ADDR_SCI + 512)
        return address[0] ? sci[s][63:32] : sci[s][31:0];
      return 32'h0;
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] value);
      bit [511:0] staged;
      bit [7:0]   s;

      if (address == ADDR_STATUS && value[0])
        write_refused = 1'b0;
      if (address >= ADDR_STAGE && address < ADDR_STAGE + 16)
        stage[address[3:0]] = value;
      if (address >= ADDR_ATTR && address < ADDR_ATTR + 256) begin
        s = address[7:0];
        if (attr[s][0])
          attr[s][0] = value[0];
        else
          attr[s] = value[5:0];
      end

      if (address == ADDR_COMMAND) begin
        s = value[7:0];
        for (int k = 0; k < 16; k++)
          staged[32 * k +: 32] = stage[k];
        if (attr[s][0]) begin
          write_refused = 1'b1;
        end else begin
          case (value[10:8])
            TABLE_KEY:  key[s]  = staged[255:0];
            TABLE_HPOW: hpow[s] = staged;
            TABLE_SALT: begin
              salt[s] = staged[95:0];
              ssci[s] = staged[127:96];
            end
            TABLE_PN:   pn[s]   = staged[63:0];
            TABLE_SCI:  sci[s]  = staged[63:0];
            default: ;
          endcase
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Frame builders
  // ==========================================================================

  function automatic byte_q_t random_bytes(int count);
    byte_q_t data;
    for (int i = 0; i < count; i++)
      data.push_back(random_byte());
    return data;
  endfunction

  // Outer length of a VXLAN frame, from its header options and secure length
  function automatic int vxlan_frame_length(bit ipv6, bit vlan, int ihl, int secure_length);
    return (vlan ? 18 : 14) + (ipv6 ? 40 : 4 * ihl) + 8 + 8 + 12 + secure_length;
  endfunction

  // A VXLAN frame whose UDP length announces secure_length bytes and which
  // carries secure_length + extra of them.
  function automatic byte_q_t build_vxlan(bit ipv6, bit vlan, int ihl, int secure_length, int extra);
    byte_q_t   frame;
    int        e;
    int        u;
    int        udp_length;
    bit [15:0] checksum;

    udp_length = secure_length + 28;
    frame = random_bytes(12);
    frame[0] = frame[0] & 8'hFE;
    if (vlan) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(random_byte() & 8'h0F);
      frame.push_back(random_byte());
    end
    e = frame.size() + 2;

    if (ipv6) begin
      frame.push_back(8'h86);
      frame.push_back(8'hDD);
      frame.push_back(8'h60 | (random_byte() & 8'h0F));
      frame = {frame, random_bytes(3)};
      frame.push_back(8'(udp_length >> 8));
      frame.push_back(8'(udp_length));
      frame.push_back(8'd17);
      frame.push_back(8'd64);
      frame = {frame, random_bytes(32)};
    end else begin
      frame.push_back(8'h08);
      frame.push_back(8'h00);
      frame.push_back(8'h40 | 8'(ihl));
      frame.push_back(random_byte() & 8'hFC);
      frame.push_back(8'((4 * ihl + udp_length) >> 8));
      frame.push_back(8'(4 * ihl + udp_length));
      frame = {frame, random_bytes(2)};
      frame.push_back(random_chance(50) ? 8'h40 : 8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'd64);
      frame.push_back(8'd17);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame = {frame, random_bytes(8 + 4 * (ihl - 5))};
      checksum = ipv4_checksum(frame, e, 4 * ihl);
      put_word(frame, e + 10, checksum);
    end
    u = frame.size();

    frame = {frame, random_bytes(2)};
    frame.push_back(8'h12);
    frame.push_back(8'hB5);
    frame.push_back(8'(udp_length >> 8));
    frame.push_back(8'(udp_length));
    frame = {frame, random_bytes(2)};

    frame.push_back(8'h08);
    frame = {frame, random_bytes(3)};
    frame = {frame, random_bytes(3)};
    frame.push_back(8'h00);

    frame = {frame, random_bytes(12 + secure_length + extra)};
    if (frame.size() > u + 16)
      frame[u + 16] = frame[u + 16] & 8'hFE;
    return frame;
  endfunction

  // Frames that look like VXLAN in all but one field, and other traffic.
  function automatic byte_q_t build_other(int variant, int length);
    byte_q_t frame;
    int      secure_length;
    bit      ipv6;
    int      e;
    int      u;

    ipv6 = (variant == 4 || variant == 8);
    secure_length = length - vxlan_frame_length(ipv6, 1'b0, 5, 0);
    if (secure_length < 2)
      secure_length = 2;
    frame = build_vxlan(ipv6, variant == 6, 5, secure_length, 0);
    e = (variant == 6) ? 18 : 14;
    u = e + (ipv6 ? 40 : 20);
    case (variant)
      0: put_word(frame, u + 2, 16'd4790);
      1: put_word(frame, 12, 16'h0806);
      2: begin
        frame[e + 9] = 8'd6;
        put_word(frame, e + 10, ipv4_checksum(frame, e, 20));
      end
      3: begin
        frame[e + 6] = frame[e + 6] | 8'h20;
        put_word(frame, e + 10, ipv4_checksum(frame, e, 20));
      end
      4: frame[e + 6] = 8'd6;
      5: put_word(frame, u + 4, 16'd29);
      6: put_word(frame, 16, 16'h8100);
      7: begin
        frame[e + 7] = 8'h08;
        put_word(frame, e + 10, ipv4_checksum(frame, e, 20));
      end
      8: frame[e] = 8'h40;
      9: frame[e] = 8'h44;
      default: begin
        while (frame.size() > u + 7 || frame.size() > length)
          void'(frame.pop_back());
      end
    endcase
    return frame;
  endfunction

  // A VXLAN frame, IPv4 first fragment or VXLAN frame with a UDP length
  // below 30, cut to its first length bytes.
  function automatic byte_q_t build_cut(bit ipv6, bit vlan, int ihl, int condition, int length);
    byte_q_t frame;
    int      e;
    int      u;

    frame = build_vxlan(ipv6, vlan, ihl, 40, 0);
    e = vlan ? 18 : 14;
    u = e + (ipv6 ? 40 : 4 * ihl);
    if (condition == CUT_FIRST_FRAGMENT) begin
      frame[e + 6] = 8'h20;
      frame[e + 7] = 8'h00;
      put_word(frame, e + 10, ipv4_checksum(frame, e, 4 * ihl));
    end
    if (condition == CUT_SHORT_UDP)
      put_word(frame, u + 4, 16'(random_range(0, 29)));

    while (frame.size() > length)
      void'(frame.pop_back());
    return frame;
  endfunction

  // ==========================================================================
  // Frame factory
  // ==========================================================================

  class frame_factory;
    int next_id;

    function frame_record wrap(bit [7:0] sa, byte_q_t data, string label);
      frame_record f;
      f = new(next_id, sa, data, label);
      next_id++;
      return f;
    endfunction

    function frame_record shaped(bit [7:0] sa, bit ipv6, bit vlan, int ihl, int secure_length,
                                 int extra);
      byte_q_t data;
      string   label;
      data  = build_vxlan(ipv6, vlan, ihl, secure_length, extra);
      label = ipv6 ? "vxlan ipv6" : "vxlan ipv4";
      if (vlan)
        label = {label, " vlan"};
      label = $sformatf("%s ihl %0d secure %0d", label, ihl, secure_length);
      if (extra != 0)
        label = $sformatf("%s extra %0d", label, extra);
      return wrap(sa, data, label);
    endfunction

    // Header options at random, sized to an outer length where it allows.
    function frame_record vxlan(bit [7:0] sa, int length, int extra);
      bit ipv6;
      bit vlan;
      int ihl;
      int secure_length;
      ipv6 = random_chance(35);
      vlan = random_chance(25);
      ihl  = random_chance(15) ? random_range(6, 15) : 5;
      secure_length = length - vxlan_frame_length(ipv6, vlan, ihl, 0);
      if (secure_length < 2)
        secure_length = 2;
      return shaped(sa, ipv6, vlan, ihl, secure_length, extra);
    endfunction

    // Variants 3 and 5 are malformed VXLAN frames and are discarded.
    function frame_record other(bit [7:0] sa, int variant, int length);
      frame_record f;
      byte_q_t     data;
      data = build_other(variant, length);
      f = wrap(sa, data, $sformatf("other variant %0d", variant));
      f.expect_discard = (variant == 3 || variant == 5);
      f.expect_bypass  = !f.expect_discard;
      return f;
    endfunction

    function int bypass_variant();
      int variants[8] = '{0, 1, 2, 4, 6, 7, 8, 9};
      return variants[random_range(0, 7)];
    endfunction

    // An IPv4 frame whose received header checksum is wrong
    function frame_record bad_checksum(bit [7:0] sa, int secure_length);
      frame_record f;
      bit          vlan;
      int          e;
      vlan = random_chance(30);
      f = shaped(sa, 1'b0, vlan, 5, secure_length, 0);
      e = vlan ? 18 : 14;
      f.data[e + 11] = f.data[e + 11] ^ 8'(random_range(1, 255));
      f.label = {f.label, " bad checksum"};
      return f;
    endfunction

    function frame_record cut(bit [7:0] sa, bit ipv6, bit vlan, int ihl, int condition, int length);
      frame_record f;
      string       name;
      int          u;
      case (condition)
        CUT_FIRST_FRAGMENT: name = "first fragment";
        CUT_SHORT_UDP:      name = "udp length below 30";
        default:            name = "vxlan";
      endcase
      name = {name, ipv6 ? " ipv6" : " ipv4"};
      if (vlan)
        name = {name, " vlan"};
      u = (vlan ? 18 : 14) + (ipv6 ? 40 : 4 * ihl);
      if (length >= u)
        name = $sformatf("%s ihl %0d, cut to U + %0d", name, ihl, length - u);
      else
        name = $sformatf("%s ihl %0d, cut to U - %0d", name, ihl, u - length);
      f = wrap(sa, build_cut(ipv6, vlan, ihl, condition, length), name);
      f.expect_bypass = 1'b1;
      return f;
    endfunction

    function frame_record raw(bit [7:0] sa, int length);
      byte_q_t data;
      data = random_bytes(length);
      return wrap(sa, data, $sformatf("raw %0d bytes", length));
    endfunction
  endclass

endpackage
