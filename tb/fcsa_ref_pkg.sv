package fcsa_ref_pkg;

  // ORDERED SETS
  localparam bit [31:0] OS_IDLE  = 32'hBC95B5B5;
  localparam bit [31:0] OS_RRDY  = 32'hBC954A4A;
  localparam bit [31:0] OS_SOFI2 = 32'hBCB55555;
  localparam bit [31:0] OS_SOFN2 = 32'hBCB53535;
  localparam bit [31:0] OS_SOFI3 = 32'hBCB55656;
  localparam bit [31:0] OS_SOFN3 = 32'hBCB53636;
  localparam bit [31:0] OS_EOFN  = 32'hBC95D5D5;
  localparam bit [31:0] OS_EOFT  = 32'hBC957575;
  localparam bit [31:0] OS_EOFA  = 32'hBC95F5F5;
  localparam bit [31:0] OS_NOS   = 32'hBC55BF45;
  localparam bit [31:0] OS_OLS   = 32'hBC358A55;
  localparam bit [31:0] OS_LR    = 32'hBC49BF49;
  localparam bit [31:0] OS_LRR   = 32'hBC35BF49;
  localparam bit [3:0]  CTRL_OS   = 4'b1000;
  localparam bit [3:0]  CTRL_DATA = 4'b0000;

  // FRAME CODES
  localparam bit [7:0] RCTL_ELS_REQ = 8'h22;
  localparam bit [7:0] RCTL_LS_ACC  = 8'h23;
  localparam bit [7:0] RCTL_ACK1    = 8'hC0;
  localparam bit [7:0] RCTL_PRJT    = 8'hC3;
  localparam bit [7:0] RCTL_DATA    = 8'h01;
  localparam bit [7:0] RCTL_COMMAND = 8'h06;
  localparam bit [7:0] RCTL_ABTS    = 8'h81;
  localparam bit [7:0] RCTL_BA_ACC  = 8'h84;
  localparam bit [7:0] TYPE_ELS     = 8'h01;
  localparam bit [7:0] TYPE_FCP     = 8'h08;
  localparam bit [7:0] TYPE_BLS     = 8'h00;
  localparam bit [7:0] ELS_PLOGI    = 8'h03;
  localparam bit [7:0] ELS_FLOGI    = 8'h04;
  localparam bit [7:0] ELS_LOGO     = 8'h05;
  localparam bit [7:0] ELS_PRLI     = 8'h20;
  localparam bit [7:0] ELS_ADISC    = 8'h52;

  localparam int FCTL_EXCHANGE_CONTEXT = 23;
  localparam int FCTL_SEQUENCE_CONTEXT = 22;
  localparam int FCTL_FIRST_SEQUENCE   = 21;
  localparam int FCTL_LAST_SEQUENCE    = 20;
  localparam int FCTL_END_SEQUENCE     = 19;
  localparam int FCTL_SEQ_INITIATIVE   = 16;

  // INJECTED FAULTS
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_CRC    = 1;
  localparam int FAULT_EOFA   = 2;
  localparam int FAULT_CODE   = 3;
  localparam int FAULT_OS     = 4;
  localparam int FAULT_SHORT  = 5;
  localparam int FAULT_LONG   = 6;
  localparam int FAULT_NO_EOF = 8;   // ended by the next SOF; the order run uses 7 for Exchange_Context

  // REGISTER MAP
  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_POOL_FREE     = 16'h0004;
  localparam bit [15:0] REG_EMU_TX_ERRORS = 16'h0008;
  localparam bit [15:0] REG_POOL_QUOTA    = 16'h0040;
  localparam bit [15:0] REG_POOL_DROPS    = 16'h0060;
  localparam bit [15:0] REG_POOL_USED     = 16'h0080;
  localparam bit [15:0] PORT_BASE         = 16'h1000;
  localparam bit [15:0] PORT_STRIDE       = 16'h0200;
  localparam bit [15:0] LINK_CTRL         = 16'h000;
  localparam bit [15:0] LINK_STATUS       = 16'h004;
  localparam bit [15:0] BB_CREDIT         = 16'h008;
  localparam bit [15:0] RDFS              = 16'h00C;
  localparam bit [15:0] RX_FRAMES         = 16'h010;
  localparam bit [15:0] RX_CRC_ERRORS     = 16'h014;
  localparam bit [15:0] RX_BAD_FRAMES     = 16'h018;
  localparam bit [15:0] RX_REFUSED        = 16'h01C;
  localparam bit [15:0] TX_FRAMES         = 16'h020;
  localparam bit [15:0] TX_UNDERRUNS      = 16'h024;
  localparam bit [15:0] TX_FLUSHED        = 16'h028;
  localparam bit [15:0] TEMPLATE          = 16'h080;
  localparam bit [31:0] ID_VALUE          = 32'h46435341;

  localparam int PORTS = 8;
  localparam int INDEXES = 64;
  localparam int POOL_GRANULES = 512;
  localparam int PARK_LIMIT = 4;
  localparam int TX_START_BEATS = 8;

  function automatic bit [15:0] port_reg(int port, bit [15:0] offset);
    return PORT_BASE + PORT_STRIDE * port[15:0] + offset;
  endfunction

  localparam int GRANULE_BYTES = 4 * fcsa_pkg::NUM_BANKS;

  function automatic int slot_granules(int rdfs);
    return (24 + rdfs + GRANULE_BYTES - 1) / GRANULE_BYTES;
  endfunction

  function automatic int frame_granules(int bytes);
    return (bytes + GRANULE_BYTES - 1) / GRANULE_BYTES;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same traffic for a seed.
  bit [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (rng_state == 0)
      rng_state = 64'h1;
    repeat (4) void'(rng());
  endfunction

  function automatic int unsigned rng();
    bit [63:0] x;
    bit [63:0] product;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    product = x * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic int rng_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rng() % (high - low + 1));
  endfunction

  function automatic bit rng_chance(int percent);
    return (rng() % 100) < percent;
  endfunction

  // CRC-32/BZIP2
  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      bit feedback;
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [31:0] value);
    crc = crc_byte(crc, value[31:24]);
    crc = crc_byte(crc, value[23:16]);
    crc = crc_byte(crc, value[15:8]);
    crc = crc_byte(crc, value[7:0]);
    return crc;
  endfunction

  function automatic bit crc_self_test();
    bit [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    return ~crc == 32'hFC891918;
  endfunction

  // FRAME
  class fc_frame;
    static int next_serial = 0;
    int serial;
    bit [31:0] sof;
    bit [31:0] eof;
    bit [31:0] words[$];
    int fault;
    bit quota_drop;                  // the test expects the top to drop its sequence for quota
    bit at_loss;                     // its EOF meets a disable: staged or cut, the test reads which

    function new();
      serial = next_serial;
      next_serial++;
      sof = OS_SOFN3;
      eof = OS_EOFN;
      fault = FAULT_NONE;
      quota_drop = 0;
      at_loss = 0;
    endfunction

    function bit [7:0]  r_ctl();     return words[0][31:24]; endfunction
    function bit [23:0] d_id();      return words[0][23:0];  endfunction
    function bit [23:0] s_id();      return words[1][23:0];  endfunction
    function bit [7:0]  fc_type();   return words[2][31:24]; endfunction
    function bit [23:0] f_ctl();     return words[2][23:0];  endfunction
    function bit [7:0]  seq_id();    return words[3][31:24]; endfunction
    function bit [15:0] seq_cnt();   return words[3][15:0];  endfunction
    function bit [15:0] ox_id();     return words[4][31:16]; endfunction
    function bit [15:0] rx_id();     return words[4][15:0];  endfunction
    function bit [31:0] parameter_word(); return words[5]; endfunction

    function bit is_sofi();
      return sof == OS_SOFI2 || sof == OS_SOFI3;
    endfunction

    function bit is_class2();
      return sof == OS_SOFI2 || sof == OS_SOFN2;
    endfunction

    function bit end_sequence();
      return words[2][FCTL_END_SEQUENCE];
    endfunction

    function bit last_sequence();
      return words[2][FCTL_LAST_SEQUENCE];
    endfunction

    function bit [31:0] crc();
      bit [31:0] value;
      value = 32'hFFFFFFFF;
      foreach (words[i])
        value = crc_word(value, words[i]);
      return ~value;
    endfunction

    function int bytes();
      return 4 * words.size();
    endfunction

    function string name();
      if (words.size() < 6)
        return $sformatf("frame #%0d (%0d words)", serial, words.size());
      return $sformatf("frame #%0d (R_CTL %h S_ID %h OX_ID %h RX_ID %h SEQ_ID %h SEQ_CNT %0d, %0d bytes)",
                       serial, r_ctl(), s_id(), ox_id(), rx_id(), seq_id(), seq_cnt(), bytes());
    endfunction

    function fc_frame copy();
      fc_frame other;
      other = new();
      other.sof = sof;
      other.eof = eof;
      other.words = words;
      other.fault = fault;
      return other;
    endfunction
  endclass

  function automatic bit [31:0] sof_code(bit class2, bit initiate);
    if (class2)
      return initiate ? OS_SOFI2 : OS_SOFN2;
    return initiate ? OS_SOFI3 : OS_SOFN3;
  endfunction

  function automatic fc_frame make_frame(bit class2, bit initiate, bit [7:0] r_ctl, bit [23:0] d_id,
                                         bit [23:0] s_id, bit [7:0] fc_type, bit [23:0] f_ctl,
                                         bit [7:0] seq_id, bit [15:0] seq_cnt, bit [15:0] ox_id,
                                         bit [15:0] rx_id, bit [31:0] parameter_word,
                                         int payload_bytes);
    fc_frame frame;
    frame = new();
    frame.sof = sof_code(class2, initiate);
    frame.eof = f_ctl[FCTL_END_SEQUENCE] ? OS_EOFT : OS_EOFN;
    frame.words.push_back({r_ctl, d_id});
    frame.words.push_back({8'h00, s_id});
    frame.words.push_back({fc_type, f_ctl});
    frame.words.push_back({seq_id, 8'h00, seq_cnt});
    frame.words.push_back({ox_id, rx_id});
    frame.words.push_back(parameter_word);
    for (int i = 0; i < payload_bytes / 4; i++)
      frame.words.push_back(rng());
    return frame;
  endfunction

  // COUNTER WITH A RANGE
  // Events whose count the specification leaves open widen the range instead of moving it.
  class counter_range;
    string name;
    longint low;
    longint high;

    function new(string name_);
      name = name_;
      low = 0;
      high = 0;
    endfunction

    function void add(int n = 1);
      low += n;
      high += n;
    endfunction

    function void maybe(int n = 1);
      high += n;
    endfunction

    function void unmaybe(int n = 1);
      high -= n;
      if (high < low)
        high = low;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction

    function bit holds(bit [31:0] value);
      return value >= low && value <= high;
    endfunction

    function string text();
      if (low == high)
        return $sformatf("%0d", low);
      return $sformatf("%0d to %0d", low, high);
    endfunction
  endclass

  // EXCHANGE
  class exchange;
    int port;
    bit [23:0] s_id;
    bit [15:0] ox_id;
    int index;                       // -1 while the block's choice is not yet seen
    bit [63:0] candidates;           // indexes that were free when it was allocated
    bit open;

    // staging context
    bit seq_open;
    bit seq_poisoned;
    bit seq_quota_drop;
    bit [7:0] seq_id;
    bit [15:0] next_cnt;
    fc_frame seq_frames[$];
    bit closing;                     // the open sequence has Last_Sequence on its End_Sequence frame

    function new(int port_, bit [23:0] s_id_, bit [15:0] ox_id_);
      port = port_;
      s_id = s_id_;
      ox_id = ox_id_;
      index = -1;
      candidates = '1;
      open = 1;
      seq_open = 0;
      seq_poisoned = 0;
      seq_quota_drop = 0;
      closing = 0;
    endfunction

    function string name();
      return $sformatf("exchange S_ID %h OX_ID %h on port %0d (index %0d)", s_id, ox_id, port, index);
    endfunction
  endclass

  // EXPECTED ITEMS
  class release_item;
    bit notice;
    bit loose;                       // notice of a LOGO, PLOGI or ABTS: later sequences may pass it
    int port;
    exchange owner;
    fc_frame frames[$];
    bit may_lose;
    real completed;                  // when the peer sent the EOF that completed the sequence
  endclass

  class parked_frame;
    exchange owner;
    fc_frame frame;
  endclass

  class response_item;
    fc_frame expected;
    int group;
    exchange owner;                  // ACK_1 of a staged frame: RX_ID is the exchange index
    bit login_accept;
    bit [63:0] alternate_rows[int];  // row rewritten while the accept was queued
    bit may_lose;
  endclass

  class data_item;
    fc_frame expected;
    bit underrun;                    // the emulator leaves a gap inside the frame
    bit may_lose;
  endclass

  // PORT STATE OF THE MODEL
  class port_model;
    int number;

    // registers
    bit enable;
    int bb_credit;
    int rdfs;
    bit [63:0] rows[16];
    bit [31:0] held_word;
    int quota;
    int credit_target;

    // exchange indexes
    exchange by_index[INDEXES];
    exchange open_list[$];
    exchange tags[bit [39:0]];
    bit lowest_first;
    exchange closed[$];              // ended by their last sequence, whose release is not yet seen

    // staging and release
    parked_frame parked[$];
    release_item releases[$];
    bit [63:0] ended_by_event;       // indexes whose notice came from a LOGO, PLOGI or ABTS
    bit [63:0] used_again;           // of those, indexes released again for a later exchange

    // transmit
    response_item responses[$];
    data_item data[$];
    int response_group;

    counter_range rx_frames;
    counter_range rx_crc_errors;
    counter_range rx_bad_frames;
    counter_range rx_refused;
    counter_range tx_frames;
    counter_range tx_underruns;
    counter_range tx_flushed;
    counter_range pool_drops;

    function new(int number_);
      number = number_;
      rx_frames = new("RX_FRAMES");
      rx_crc_errors = new("RX_CRC_ERRORS");
      rx_bad_frames = new("RX_BAD_FRAMES");
      rx_refused = new("RX_REFUSED");
      tx_frames = new("TX_FRAMES");
      tx_underruns = new("TX_UNDERRUNS");
      tx_flushed = new("TX_FLUSHED");
      pool_drops = new("POOL_DROPS");
      response_group = 0;
      ended_by_event = 0;
      used_again = 0;
      registers_reset();
      indexes_reset();
    endfunction

    function void registers_reset();
      enable = 0;
      bb_credit = 1;
      rdfs = 2112;
      foreach (rows[r])
        rows[r] = 0;
      held_word = 0;
      quota = 64;
      credit_target = 1;
    endfunction

    function void indexes_reset();
      foreach (by_index[i])
        by_index[i] = null;
      open_list.delete();
      tags.delete();
      parked.delete();
      closed.delete();
      lowest_first = 1;
    endfunction

    function bit [63:0] bound_mask();
      bit [63:0] mask;
      mask = 0;
      foreach (by_index[i])
        if (by_index[i] != null)
          mask[i] = 1;
      return mask;
    endfunction
  endclass

  // REFERENCE MODEL
  class fcsa_model;
    port_model ports[PORTS];
    counter_range emu_tx_errors;
    int errors;
    string first_error;
    int release_loss_allowance;      // sequences the release side may drop on a system reset
    int sequences_released;
    int notices_released;
    bit verbose;
    bit settling;                    // a reset is under way: transmit counters may have counted before it
    real order_tolerance_ns;         // a sequence may pass one of another port that completed this much earlier
    real order_worst_ns;

    function new();
      foreach (ports[n])
        ports[n] = new(n);
      emu_tx_errors = new("EMU_TX_ERRORS");
      errors = 0;
      first_error = "";
      release_loss_allowance = 0;
      sequences_released = 0;
      notices_released = 0;
      verbose = 0;
      settling = 0;
      // The top takes sequences in the order in which staging completes them. From a peer's EOF
      // to that point a port can lag another by a CLK_FAB cycle of alignment (1.8 ns), its last
      // burst waiting 8 grants (14.2 ns) and one earlier descriptor still in staging, two cycles
      // and seven older release requests (16.0 ns): 32 ns, which 40 ns covers.
      order_tolerance_ns = 40.0;
      order_worst_ns = 0.0;
    endfunction

    function void error(string text);
      $display("ERROR at %.1f ns: %s", $realtime, text);
      if (errors == 0)
        first_error = text;
      errors++;
    endfunction

    // RECEIVE PATH

    function void rx_frame(int port, fc_frame frame);
      port_model p;
      exchange owner;
      bit fresh;
      p = ports[port];
      if (verbose)
        $display("%.1f ns: port %0d received %s, fault %0d", $realtime, port, frame.name(), frame.fault);

      case (frame.fault)
        FAULT_CRC: begin
          p.rx_crc_errors.add();
          return;
        end
        FAULT_EOFA, FAULT_CODE, FAULT_OS, FAULT_SHORT, FAULT_LONG, FAULT_NO_EOF: begin
          p.rx_bad_frames.add();
          return;
        end
        default: ;
      endcase

      if (frame.words[2][FCTL_EXCHANGE_CONTEXT]) begin
        p.rx_bad_frames.add();
        return;
      end

      if (is_abts(frame)) begin
        respond_abts(p, frame);
        return;
      end

      if (answered_els(frame)) begin
        respond_els(p, frame);
        if (els_command(frame) == ELS_PLOGI)
          logout(p, frame.s_id(), null);
        return;
      end

      // a LOGO keeps the exchange that it opens itself, but not one that it was sent in
      fresh = frame.rx_id() == 16'hFFFF && !p.tags.exists({frame.s_id(), frame.ox_id()});
      owner = lookup(p, frame);
      if (owner == null) begin
        p.rx_refused.add();
        if (frame.is_class2())
          push_response(p, responder_frame(frame, RCTL_PRJT), null, 0);
        if (els_command(frame) == ELS_LOGO)
          logout(p, frame.s_id(), null);
        return;
      end

      if (frame.at_loss) begin
        rx_cut(port);
        p.rx_frames.maybe();
        p.rx_refused.maybe();
      end else
        p.rx_frames.add();
      if (frame.is_class2())
        push_response(p, responder_frame(frame, RCTL_ACK1), owner, 0);
      if (frame.end_sequence() && frame.last_sequence())
        owner.closing = 1;
      else if (frame.is_sofi())
        owner.closing = 0;
      stage(p, owner, frame);
      if (els_command(frame) == ELS_LOGO)
        logout(p, frame.s_id(), fresh ? owner : null);
    endfunction

    // The ELS command of a request that carries one, else 0.
    function bit [7:0] els_command(fc_frame frame);
      if (frame.r_ctl() != RCTL_ELS_REQ || frame.fc_type() != TYPE_ELS || frame.words.size() < 7)
        return 8'h00;
      return frame.words[6][31:24];
    endfunction

    function bit is_abts(fc_frame frame);
      return frame.r_ctl() == RCTL_ABTS && frame.fc_type() == TYPE_BLS;
    endfunction

    // The exchange that a frame names without opening one, or null.
    function exchange named_exchange(port_model p, fc_frame frame);
      if (frame.rx_id() == 16'hFFFF) begin
        if (p.tags.exists({frame.s_id(), frame.ox_id()}))
          return p.tags[{frame.s_id(), frame.ox_id()}];
        return null;
      end
      if (frame.rx_id() < INDEXES) begin
        if (p.by_index[frame.rx_id()] != null)
          return p.by_index[frame.rx_id()];
        foreach (p.open_list[i])
          if (p.open_list[i].index < 0 && p.open_list[i].candidates[frame.rx_id()])
            error($sformatf("port %0d: the bench sent RX_ID %0d while an exchange's index is still unknown",
                            p.number, frame.rx_id()));
      end
      return null;
    endfunction

    // An exchange ended by a LOGO, a PLOGI or an ABTS: its index is freed with a notice, which
    // sequences that complete later may pass.
    function void end_exchange(port_model p, exchange owner);
      release_item item;
      if (owner.seq_open)
        p.pool_drops.maybe();
      owner.seq_open = 0;
      drop_parked(p, owner);
      free_index(p, owner);
      item = new();
      item.notice = 1;
      item.loose = 1;
      item.port = p.number;
      item.owner = owner;
      item.may_lose = 0;
      p.releases.push_back(item);
    endfunction

    // LOGO and PLOGI end every exchange of their S_ID but the one that the LOGO itself opened.
    function void logout(port_model p, bit [23:0] s_id, exchange keep);
      exchange ended[$];
      foreach (p.open_list[i])
        if (p.open_list[i].s_id == s_id && p.open_list[i] != keep)
          ended.push_back(p.open_list[i]);
      foreach (ended[i])
        end_exchange(p, ended[i]);
      ended.delete();
      foreach (p.closed[i])
        if (p.closed[i].s_id == s_id && p.closed[i] != keep)
          ended.push_back(p.closed[i]);
      foreach (ended[i])
        closed_notice(p, ended[i], 1);
    endfunction

    // ABTS: BA_ACC, after ACK_1 for class 2, and the named exchange ends.
    function void respond_abts(port_model p, fc_frame request);
      exchange owner;
      fc_frame accept;
      if (request.is_class2())
        push_response(p, responder_frame(request, RCTL_ACK1), null, 0);
      accept = responder_frame(request, RCTL_BA_ACC);
      accept.words.push_back(32'h00000000);
      accept.words.push_back({request.ox_id(), request.rx_id()});
      accept.words.push_back(32'h0000FFFF);
      push_response(p, accept, null, request.is_class2());
      owner = named_exchange(p, request);
      if (owner != null)
        end_exchange(p, owner);
      else begin
        owner = closed_exchange(p, request);
        if (owner != null)
          closed_notice(p, owner, 1);
      end
    endfunction

    // A frame cut short by the link: dropped, and its counter is not stated.
    function void rx_cut(int port);
      ports[port].rx_bad_frames.maybe();
    endfunction

    function bit answered_els(fc_frame frame);
      bit [7:0] command;
      if (frame.r_ctl() != RCTL_ELS_REQ || frame.fc_type() != TYPE_ELS || frame.words.size() < 7)
        return 0;
      command = frame.words[6][31:24];
      return command == ELS_FLOGI || command == ELS_PLOGI || command == ELS_PRLI;
    endfunction

    function exchange lookup(port_model p, fc_frame frame);
      exchange owner;
      bit [39:0] key;
      if (frame.rx_id() == 16'hFFFF) begin
        key = {frame.s_id(), frame.ox_id()};
        if (p.tags.exists(key))
          return p.tags[key];
        if (!frame.is_sofi() || p.open_list.size() >= INDEXES)
          return null;
        owner = new(p.number, frame.s_id(), frame.ox_id());
        if (p.lowest_first) begin
          for (int i = 0; i < INDEXES; i++)
            if (p.by_index[i] == null) begin
              owner.index = i;
              break;
            end
          p.by_index[owner.index] = owner;
        end else begin
          owner.candidates = ~p.bound_mask();
        end
        p.tags[key] = owner;
        p.open_list.push_back(owner);
        return owner;
      end

      if (frame.rx_id() < INDEXES) begin
        if (p.by_index[frame.rx_id()] != null)
          return p.by_index[frame.rx_id()];
        foreach (p.open_list[i])
          if (p.open_list[i].index < 0 && p.open_list[i].candidates[frame.rx_id()])
            error($sformatf("port %0d: the bench sent RX_ID %0d while an exchange's index is still unknown",
                            p.number, frame.rx_id()));
      end
      return null;
    endfunction

    function void free_index(port_model p, exchange owner);
      if (!owner.open)
        return;
      owner.open = 0;
      foreach (p.open_list[i])
        if (p.open_list[i] == owner) begin
          p.open_list.delete(i);
          break;
        end
      if (owner.index >= 0 && p.by_index[owner.index] == owner)
        p.by_index[owner.index] = null;
      if (p.tags.exists({owner.s_id, owner.ox_id}) && p.tags[{owner.s_id, owner.ox_id}] == owner)
        p.tags.delete({owner.s_id, owner.ox_id});
      if (owner.seq_open)
        p.pool_drops.maybe();
      p.lowest_first = 0;
    endfunction

    // Binding of an exchange to the index that the block chose, seen on an ACK_1, a release or a notice.
    function bit bind_index(exchange owner, int index, bit report);
      port_model p;
      p = ports[owner.port];
      if (owner.index >= 0) begin
        if (owner.index != index && report)
          error($sformatf("%s seen with index %0d", owner.name(), index));
        return owner.index == index;
      end
      if (!owner.candidates[index]) begin
        if (report)
          error($sformatf("%s given index %0d, which was not free when it was allocated", owner.name(), index));
        return 0;
      end
      if (owner.open && p.by_index[index] != null && p.by_index[index] != owner) begin
        if (report)
          error($sformatf("%s given index %0d, which %s still holds", owner.name(), index,
                          p.by_index[index].name()));
        return 0;
      end
      owner.index = index;
      if (owner.open)
        p.by_index[index] = owner;
      return 1;
    endfunction

    function bit index_would_bind(exchange owner, int index);
      port_model p;
      p = ports[owner.port];
      if (owner.index >= 0)
        return owner.index == index;
      if (!owner.candidates[index])
        return 0;
      if (owner.open && p.by_index[index] != null && p.by_index[index] != owner)
        return 0;
      return 1;
    endfunction

    function void stage(port_model p, exchange owner, fc_frame frame);
      if (frame.is_sofi()) begin
        if (owner.seq_open) begin
          p.pool_drops.add();
          drop_parked(p, owner);
        end
        owner.seq_open = 1;
        owner.seq_poisoned = 0;
        owner.seq_quota_drop = frame.quota_drop;
        if (frame.quota_drop) begin
          p.pool_drops.add();
          p.pool_drops.maybe();
        end
        owner.seq_id = frame.seq_id();
        owner.next_cnt = frame.seq_cnt();
        owner.seq_frames.delete();
        append(p, owner, frame);
        return;
      end

      if (!owner.seq_open) begin
        // no open sequence: the frame and its sequence are dropped
        p.pool_drops.maybe();
        return;
      end
      if (frame.seq_id() != owner.seq_id) begin
        owner.seq_poisoned = 1;
        return;
      end
      if (frame.seq_cnt() == owner.next_cnt) begin
        append(p, owner, frame);
        return;
      end
      if (frame.seq_cnt() - owner.next_cnt < 16'h8000) begin
        if (p.parked.size() < PARK_LIMIT) begin
          parked_frame entry;
          entry = new();
          entry.owner = owner;
          entry.frame = frame;
          p.parked.push_back(entry);
        end else begin
          owner.seq_poisoned = 1;
        end
        return;
      end
      error($sformatf("port %0d: the bench sent %s behind its sequence", p.number, frame.name()));
    endfunction

    function void append(port_model p, exchange owner, fc_frame frame);
      owner.seq_frames.push_back(frame);
      owner.next_cnt = owner.next_cnt + 1;
      if (frame.end_sequence()) begin
        complete(p, owner);
        return;
      end
      foreach (p.parked[i])
        if (p.parked[i].owner == owner && p.parked[i].frame.seq_cnt() == owner.next_cnt) begin
          fc_frame next;
          next = p.parked[i].frame;
          p.parked.delete(i);
          append(p, owner, next);
          break;
        end
    endfunction

    function void complete(port_model p, exchange owner);
      owner.seq_open = 0;
      drop_parked(p, owner);
      if (owner.seq_poisoned) begin
        p.pool_drops.maybe();
        return;
      end
      if (owner.seq_quota_drop)
        return;
      begin
        release_item item;
        item = new();
        item.notice = 0;
        item.port = p.number;
        item.owner = owner;
        item.frames = owner.seq_frames;
        item.may_lose = owner.seq_frames[$].at_loss;
        item.completed = $realtime;
        p.releases.push_back(item);
      end
      sequence_done(p, owner);
    endfunction

    // A released sequence removes its exchange's tag, and frees the index when it ends the exchange.
    // The port does both some cycles later, when the top has taken the sequence, so until its release
    // is seen an event may still end the exchange with a notice.
    function void sequence_done(port_model p, exchange owner);
      if (p.tags.exists({owner.s_id, owner.ox_id}) && p.tags[{owner.s_id, owner.ox_id}] == owner)
        p.tags.delete({owner.s_id, owner.ox_id});
      if (!owner.closing || !owner.open)
        return;
      free_index(p, owner);
      p.closed.push_back(owner);
    endfunction

    function void release_seen(port_model p, exchange owner);
      foreach (p.closed[i])
        if (p.closed[i] == owner) begin
          p.closed.delete(i);
          return;
        end
    endfunction

    // The notice that an event may give an exchange freed by its last sequence before the port took
    // the release.
    function void closed_notice(port_model p, exchange owner, bit loose);
      release_item item;
      release_seen(p, owner);
      item = new();
      item.notice = 1;
      item.loose = loose;
      item.port = p.number;
      item.owner = owner;
      item.may_lose = 1;
      p.releases.push_back(item);
    endfunction

    function exchange closed_exchange(port_model p, fc_frame frame);
      foreach (p.closed[i]) begin
        if (frame.rx_id() == 16'hFFFF && p.closed[i].s_id == frame.s_id() && p.closed[i].ox_id == frame.ox_id())
          return p.closed[i];
        if (frame.rx_id() < INDEXES && p.closed[i].index == int'(frame.rx_id()))
          return p.closed[i];
      end
      return null;
    endfunction

    function void drop_parked(port_model p, exchange owner);
      for (int i = p.parked.size() - 1; i >= 0; i--)
        if (p.parked[i].owner == owner)
          p.parked.delete(i);
    endfunction

    // Link loss ends every allocated index with a notice.
    function void link_loss(int port);
      port_model p;
      p = ports[port];
      foreach (p.open_list[i]) begin
        release_item item;
        exchange owner;
        owner = p.open_list[i];
        if (owner.seq_open)
          p.pool_drops.maybe();
        owner.seq_open = 0;
        owner.open = 0;
        item = new();
        item.notice = 1;
        item.port = port;
        item.owner = owner;
        item.may_lose = 0;
        p.releases.push_back(item);
      end
      while (p.closed.size() > 0)
        closed_notice(p, p.closed[0], 0);
      p.indexes_reset();
      p.lowest_first = 0;
      p.credit_target = 1;
      foreach (p.responses[i])
        p.responses[i].may_lose = 1;
      data_at_risk(p);
    endfunction

    // Frames queued for a port whose link goes down are flushed, cut or sent.
    function void data_at_risk(port_model p);
      foreach (p.data[i])
        if (!p.data[i].may_lose) begin
          p.data[i].may_lose = 1;
          p.tx_flushed.maybe();
          p.tx_underruns.maybe();
          p.tx_frames.maybe();
        end
    endfunction

    // RESPONDER

    function fc_frame responder_frame(fc_frame request, bit [7:0] r_ctl);
      fc_frame frame;
      bit [23:0] f_ctl;
      bit ls_acc;
      bit ba_acc;
      ls_acc = r_ctl == RCTL_LS_ACC;
      ba_acc = r_ctl == RCTL_BA_ACC;
      f_ctl = request.f_ctl() ^ 24'hC00000;
      f_ctl[16:0] = 0;
      if (ls_acc)
        f_ctl = f_ctl | 24'h380000;
      if (ba_acc)
        f_ctl = f_ctl | 24'h180000;
      frame = new();
      frame.words.push_back({r_ctl, request.s_id()});
      frame.words.push_back({8'h00, request.d_id()});
      frame.words.push_back({ls_acc ? TYPE_ELS : 8'h00, f_ctl});
      frame.words.push_back(ls_acc || ba_acc ? 32'h0 : {request.seq_id(), 8'h00, request.seq_cnt()});
      frame.words.push_back({request.ox_id(), request.rx_id()});
      case (r_ctl)
        RCTL_ACK1: frame.words.push_back(32'h00000001);
        RCTL_PRJT: frame.words.push_back(32'h01290000);
        default:   frame.words.push_back(32'h00000000);
      endcase
      if (ls_acc || ba_acc) begin
        frame.sof = request.is_class2() ? OS_SOFI2 : OS_SOFI3;
        frame.eof = OS_EOFT;
      end else begin
        frame.sof = OS_SOFN2;
        frame.eof = request.end_sequence() ? OS_EOFT : OS_EOFN;
      end
      return frame;
    endfunction

    function void push_response(port_model p, fc_frame frame, exchange owner, bit same_group);
      response_item item;
      item = new();
      item.expected = frame;
      item.owner = owner;
      item.login_accept = 0;
      item.may_lose = 0;
      if (!same_group)
        p.response_group++;
      item.group = p.response_group;
      p.responses.push_back(item);
    endfunction

    function void respond_els(port_model p, fc_frame request);
      bit [7:0] command;
      fc_frame accept;
      response_item item;
      command = request.words[6][31:24];
      if (request.is_class2())
        push_response(p, responder_frame(request, RCTL_ACK1), null, 0);

      accept = responder_frame(request, RCTL_LS_ACC);
      if (command == ELS_PRLI) begin
        accept.words.push_back(32'h02100014);
        for (int r = 14; r < 16; r++) begin
          accept.words.push_back(p.rows[r][63:32]);
          accept.words.push_back(p.rows[r][31:0]);
        end
      end else begin
        accept.words.push_back(32'h02000000);
        for (int r = 0; r < 14; r++) begin
          accept.words.push_back(p.rows[r][63:32]);
          accept.words.push_back(p.rows[r][31:0]);
        end
        accept.words[7][15:0] = p.bb_credit[15:0];
        accept.words[8][11:0] = p.rdfs[11:0];
        p.credit_target = p.bb_credit;
      end
      push_response(p, accept, null, request.is_class2());
      item = p.responses[$];
      item.login_accept = command != ELS_PRLI;
    endfunction

    function void template_committed(int port, int row);
      port_model p;
      p = ports[port];
      foreach (p.responses[i])
        if (p.responses[i].expected.r_ctl() == RCTL_LS_ACC)
          p.responses[i].alternate_rows[row] = p.rows[row];
    endfunction

    // TRANSMIT PATH

    function void emu_tx_frame(int port, fc_frame frame, bit underrun, bit flushed, bit at_risk);
      data_item item;
      if (flushed) begin
        ports[port].tx_flushed.add();
        return;
      end
      item = new();
      item.expected = frame;
      item.underrun = underrun;
      item.may_lose = 0;
      ports[port].data.push_back(item);
      if (at_risk)
        data_at_risk(ports[port]);
    endfunction

    // The port's link goes down while it has no credit: everything queued is flushed.
    function void flush_expected(int port);
      port_model p;
      p = ports[port];
      foreach (p.data[i])
        if (!p.data[i].may_lose)
          p.tx_flushed.add();
      p.data.delete();
    endfunction

    // The emulator ended an exchange with Last_Sequence and End_Sequence on a frame to the fabric.
    function void emulator_ended(int port, int index);
      port_model p;
      p = ports[port];
      if (p.by_index[index] == null)
        error($sformatf("port %0d: the bench ended index %0d, which no known exchange holds", port, index));
      else
        free_index(p, p.by_index[index]);
    endfunction

    // A frame from the port, seen whole by the link peer.
    function void observe_tx(int port, fc_frame frame);
      bit [7:0] r_ctl;
      r_ctl = frame.words[0][31:24];
      if (r_ctl == RCTL_ACK1 || r_ctl == RCTL_PRJT || r_ctl == RCTL_LS_ACC || r_ctl == RCTL_BA_ACC) begin
        if (settling)
          ports[port].tx_frames.maybe();
        else
          ports[port].tx_frames.add();
        observe_response(port, frame);
      end else begin
        observe_data(port, frame);
      end
    endfunction

    function bit rows_match(response_item item, fc_frame frame, int first_row, int base);
      for (int r = 0; r < 16; r++) begin
        int w;
        bit [63:0] seen;
        if (r < first_row)
          continue;
        w = base + 2 * (r - first_row);
        if (w + 1 >= frame.words.size())
          break;
        seen = {frame.words[w], frame.words[w + 1]};
        if (seen == {item.expected.words[w], item.expected.words[w + 1]})
          continue;
        if (item.alternate_rows.exists(r)) begin
          bit [63:0] other;
          other = item.alternate_rows[r];
          if (r == 0) begin
            other[47:32] = item.expected.words[w][15:0];
            other[11:0] = item.expected.words[w + 1][11:0];
          end
          if (seen == other)
            continue;
        end
        return 0;
      end
      return 1;
    endfunction

    function bit response_matches(response_item item, fc_frame frame);
      fc_frame expected;
      expected = item.expected;
      if (frame.sof != expected.sof || frame.eof != expected.eof)
        return 0;
      if (frame.words.size() != expected.words.size())
        return 0;
      for (int i = 0; i < 6; i++) begin
        if (i == 4 && item.owner != null) begin
          if (frame.words[4][31:16] != expected.words[4][31:16])
            return 0;
          if (frame.words[4][15:6] != 0 || !index_would_bind(item.owner, frame.words[4][5:0]))
            return 0;
          continue;
        end
        if (frame.words[i] != expected.words[i])
          return 0;
      end
      if (expected.r_ctl() != RCTL_LS_ACC || expected.words.size() <= 6)
        return 1;
      if (frame.words[6] != expected.words[6])
        return 0;
      if (expected.words[6] == 32'h02100014)
        return rows_match(item, frame, 14, 7);
      return rows_match(item, frame, 0, 7);
    endfunction

    function void observe_response(int port, fc_frame frame);
      port_model p;
      p = ports[port];
      while (p.responses.size() > 0) begin
        int group;
        group = p.responses[0].group;
        for (int i = 0; i < p.responses.size() && p.responses[i].group == group; i++)
          if (response_matches(p.responses[i], frame)) begin
            if (p.responses[i].owner != null)
              void'(bind_index(p.responses[i].owner, frame.words[4][5:0], 1));
            p.responses.delete(i);
            return;
          end
        if (!p.responses[0].may_lose)
          break;
        p.responses.delete(0);
      end
      // resynchronize on a later group, so that a missing answer is named
      for (int i = 1; i < p.responses.size(); i++)
        if (p.responses[i].group != p.responses[0].group && response_matches(p.responses[i], frame)) begin
          error($sformatf("port %0d sent responder %s, but the earlier %s never came", port, frame.name(),
                          p.responses[0].expected.name()));
          return;
        end
      if (p.responses.size() == 0)
        error($sformatf("port %0d sent an unexpected responder %s", port, frame.name()));
      else
        error($sformatf("port %0d sent responder %s, expected %s", port, frame.name(),
                        p.responses[0].expected.name()));
    endfunction

    function bit data_matches(fc_frame expected, fc_frame frame);
      if (frame.sof != expected.sof)
        return 0;
      if (frame.eof == OS_EOFA) begin
        if (frame.words.size() > expected.words.size())
          return 0;
      end else begin
        if (frame.eof != expected.eof || frame.words.size() != expected.words.size())
          return 0;
      end
      foreach (frame.words[i])
        if (frame.words[i] != expected.words[i])
          return 0;
      return 1;
    endfunction

    // A frame on the link that starts as one expected frame and holds the header of another:
    // the port joined two emulator frames. Empty when the frame is not of that kind.
    function string joined_frames(data_item items[$], fc_frame frame);
      foreach (items[k])
        for (int w = 1; w + 6 <= frame.words.size(); w++) begin
          bit header;
          header = 1;
          for (int i = 0; i < 6; i++)
            if (frame.words[w + i] != items[k].expected.words[i])
              header = 0;
          if (!header)
            continue;
          foreach (items[j]) begin
            bit start;
            start = j != k;
            for (int i = 0; i < 6 && start; i++)
              if (frame.words[i] != items[j].expected.words[i])
                start = 0;
            if (start)
              return $sformatf("%0d words of %s, then %s from its header", w, items[j].expected.name(),
                               items[k].expected.name());
          end
          return $sformatf("%0d words of no expected frame, then %s from its header", w, items[k].expected.name());
        end
      return "";
    endfunction

    function void observe_data(int port, fc_frame frame);
      port_model p;
      string joined;
      p = ports[port];
      joined = joined_frames(p.data, frame);
      if (joined != "") begin
        error($sformatf("port %0d sent one frame of %0d words %s that holds two emulator frames: %s",
                        port, frame.words.size(), frame.eof == OS_EOFA ? "ended by EOFa" : "with a good CRC", joined));
        p.data.delete();
        return;
      end
      while (p.data.size() > 0) begin
        data_item item;
        item = p.data[0];
        if (data_matches(item.expected, frame)) begin
          if (frame.eof == OS_EOFA) begin
            if (item.underrun) begin
              p.tx_underruns.add();
              p.tx_frames.maybe();
            end else if (!item.may_lose) begin
              error($sformatf("port %0d ended %s with EOFa", port, item.expected.name()));
            end
          end else begin
            if (item.underrun)
              error($sformatf("port %0d sent %s whole across the emulator's gap", port, item.expected.name()));
            if (settling)
              p.tx_frames.maybe();
            else
              p.tx_frames.add();
            if (item.may_lose) begin
              p.tx_underruns.unmaybe();
              p.tx_frames.unmaybe();
            end
          end
          if (item.may_lose)
            p.tx_flushed.unmaybe();
          p.data.delete(0);
          return;
        end
        if (!item.may_lose)
          break;
        p.data.delete(0);
      end
      if (p.data.size() == 0)
        error($sformatf("port %0d sent an unexpected %s", port, frame.name()));
      else
        error($sformatf("port %0d sent %s (SOF %h EOF %h), expected %s", port, frame.name(), frame.sof,
                        frame.eof, p.data[0].expected.name()));
    endfunction

    // A frame that the port cut off on the link, seen as a prefix without EOF.
    function void observe_cut(int port, fc_frame frame);
      port_model p;
      p = ports[port];
      p.tx_frames.maybe();
      if (frame.words.size() > 0 && frame.words[0][31:24] inside {RCTL_ACK1, RCTL_PRJT, RCTL_LS_ACC, RCTL_BA_ACC})
        return;
      // a cut between the CRC and the EOF leaves the CRC as the last word
      while (p.data.size() > 0) begin
        bit prefix;
        fc_frame expected;
        expected = p.data[0].expected;
        prefix = frame.words.size() <= expected.words.size() + 1;
        foreach (frame.words[i])
          if (prefix && i < expected.words.size() && frame.words[i] != expected.words[i])
            prefix = 0;
        if (prefix && frame.words.size() > expected.words.size() && frame.words[$] != expected.crc())
          prefix = 0;
        if (prefix && p.data[0].may_lose) begin
          p.tx_flushed.unmaybe();
          p.data.delete(0);
          return;
        end
        if (!p.data[0].may_lose)
          break;
        p.data.delete(0);
      end
      error($sformatf("port %0d cut off a frame that was not at risk (%0d words)", port, frame.words.size()));
    endfunction

    // RELEASE
    function bit sequence_matches(release_item item, fc_frame frames[$]);
      if (item.notice || item.frames.size() != frames.size())
        return 0;
      foreach (frames[f]) begin
        if (frames[f].words.size() != item.frames[f].words.size())
          return 0;
        foreach (frames[f].words[w])
          if (frames[f].words[w] != item.frames[f].words[w])
            return 0;
      end
      return 1;
    endfunction

    // A sequence may pass the notices of exchanges that an event ended, but never the notice of
    // an exchange that held its own index: the emulator learns of the index's new exchange only
    // through that sequence.
    function void check_passed_notices(int port, int index, int count, fc_frame frames[$]);
      port_model p;
      p = ports[port];
      for (int i = 0; i < count && i < p.releases.size(); i++)
        if (p.releases[i].notice && !p.releases[i].may_lose && p.releases[i].owner.index == index)
          error($sformatf("port %0d released %s on index %0d before the notice for %s", port, frames[0].name(),
                          index, p.releases[i].owner.name()));
    endfunction

    function void observe_release(int port, int index, fc_frame frames[$]);
      port_model p;
      p = ports[port];
      if (verbose)
        $display("%.1f ns: released port %0d index %0d, %0d frames, first %s", $realtime, port, index,
                 frames.size(), frames[0].name());
      if (p.ended_by_event[index])
        p.used_again[index] = 1;
      for (int i = 0; i < p.releases.size() && p.releases[i].notice && p.releases[i].loose; i++) begin
        if (i + 1 < p.releases.size() && sequence_matches(p.releases[i + 1], frames)) begin
          check_passed_notices(port, index, i + 1, frames);
          check_release_order(port, p.releases[i + 1]);
          void'(bind_index(p.releases[i + 1].owner, index, 1));
          release_seen(p, p.releases[i + 1].owner);
          p.releases.delete(i + 1);
          sequences_released++;
          return;
        end
      end
      while (p.releases.size() > 0) begin
        release_item item;
        item = p.releases[0];
        if (sequence_matches(item, frames)) begin
          check_release_order(port, item);
          void'(bind_index(item.owner, index, 1));
          release_seen(p, item.owner);
          p.releases.delete(0);
          sequences_released++;
          return;
        end
        if (item.may_lose) begin
          p.releases.delete(0);
          continue;
        end
        if (!item.notice && release_loss_allowance > 0) begin
          if (verbose)
            $display("%.1f ns: %s taken as the sequence lost to the reset", $realtime, item.frames[0].name());
          release_loss_allowance--;
          p.releases.delete(0);
          continue;
        end
        break;
      end
      // resynchronize on a later sequence, so that each lost one is reported once; loose notices that
      // the sequence may pass stay where they were
      for (int i = 1; i < p.releases.size(); i++)
        if (sequence_matches(p.releases[i], frames)) begin
          release_item found;
          release_item passed[$];
          found = p.releases[i];
          check_passed_notices(port, index, i, frames);
          repeat (i) begin
            release_item skipped;
            skipped = p.releases.pop_front();
            if (skipped.notice && skipped.loose)
              passed.push_back(skipped);
            else if (skipped.notice)
              error($sformatf("port %0d released %s before the notice for %s", port, frames[0].name(),
                              skipped.owner.name()));
            else
              error($sformatf("port %0d released %s, but the earlier sequence of %s starting with %s is missing",
                              port, frames[0].name(), skipped.owner.name(), skipped.frames[0].name()));
          end
          check_release_order(port, found);
          void'(bind_index(found.owner, index, 1));
          release_seen(p, found.owner);
          void'(p.releases.pop_front());
          for (int k = passed.size() - 1; k >= 0; k--)
            p.releases.push_front(passed[k]);
          sequences_released++;
          return;
        end
      if (p.releases.size() == 0)
        error($sformatf("unexpected sequence on port %0d index %0d, first %s", port, index,
                        frames[0].name()));
      else if (p.releases[0].notice)
        error($sformatf("sequence on port %0d index %0d (first %s) where a notice for %s was due",
                        port, index, frames[0].name(), p.releases[0].owner.name()));
      else
        error($sformatf("sequence on port %0d index %0d (first %s, %0d frames), expected first %s, %0d frames",
                        port, index, frames[0].name(), frames.size(), p.releases[0].frames[0].name(),
                        p.releases[0].frames.size()));
    endfunction

    // Release follows completion over all ports. The oldest sequence that each other port still
    // owes must not have completed more than the tolerance before this one. A reset of the
    // release side may lose a sequence that the model cannot name, so the check waits for settle().
    function void check_release_order(int port, release_item item);
      if (release_loss_allowance > 0)
        return;
      foreach (ports[n])
        if (n != port)
          foreach (ports[n].releases[i]) begin
            release_item other;
            other = ports[n].releases[i];
            if (other.notice || other.may_lose)
              continue;
            if (item.completed - other.completed > order_worst_ns)
              order_worst_ns = item.completed - other.completed;
            if (item.completed - other.completed > order_tolerance_ns)
              error($sformatf("release out of completion order: port %0d released %s, completed %.1f ns after %s of port %0d, which still waits",
                              port, item.frames[0].name(), item.completed - other.completed,
                              other.frames[0].name(), n));
            break;
          end
    endfunction

    function void observe_notice(int port, int index);
      port_model p;
      p = ports[port];
      // notices of one link loss may come in any order, after the sequences completed before it;
      // a notice that is due is matched ahead of an optional one (an exchange that had ended
      // before the loss but whose release had not been seen)
      for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < p.releases.size(); i++) begin
        release_item item;
        item = p.releases[i];
        if (!item.notice) begin
          if (item.may_lose)
            continue;
          break;
        end
        if (pass == 0 && item.may_lose)
          continue;
        if (index_would_bind(item.owner, index)) begin
          void'(bind_index(item.owner, index, 1));
          if (item.loose) begin
            p.ended_by_event[index] = 1;
            p.used_again[index] = 0;
          end
          for (int j = i - 1; j >= 0; j--)
            if (!p.releases[j].notice)
              p.releases.delete(j);
          for (int j = 0; j < p.releases.size(); j++)
            if (p.releases[j] == item) begin
              p.releases.delete(j);
              break;
            end
          notices_released++;
          return;
        end
      end
      error($sformatf("unexpected notice for port %0d index %0d", port, index));
    endfunction

    // A sequence cut by a reset of the release side: its head must match what was seen.
    function void observe_partial(int port, fc_frame frames[$]);
      port_model p;
      p = ports[port];
      if (verbose)
        $display("%.1f ns: sequence of port %0d cut after %0d frames, first %s", $realtime, port, frames.size(),
                 frames[0].name());
      for (int i = 0; i < p.releases.size(); i++) begin
        release_item item;
        bit prefix;
        item = p.releases[i];
        if (item.notice)
          continue;
        prefix = frames.size() <= item.frames.size();
        foreach (frames[f])
          foreach (frames[f].words[w])
            if (prefix && (w >= item.frames[f].words.size() || frames[f].words[w] != item.frames[f].words[w]))
              prefix = 0;
        if (prefix) begin
          p.releases.delete(i);
          return;
        end
        if (!item.may_lose)
          break;
      end
      error($sformatf("port %0d: a cut sequence on the release stream matches nothing due", port));
    endfunction

    // RESETS

    function void fab_reset();
      foreach (ports[n]) begin
        port_model p;
        p = ports[n];
        foreach (p.releases[i])
          p.releases[i].may_lose = 1;
        foreach (p.responses[i])
          p.responses[i].may_lose = 1;
        p.indexes_reset();
        p.credit_target = 1;
        p.rx_frames.clear();
        p.rx_crc_errors.clear();
        p.rx_bad_frames.clear();
        p.rx_refused.clear();
        p.tx_frames.clear();
        p.tx_underruns.clear();
        p.pool_drops.clear();
        foreach (p.data[i])
          p.data[i].may_lose = 0;
        data_at_risk(p);
      end
    endfunction

    function void sys_reset();
      emu_tx_errors.clear();
      foreach (ports[n]) begin
        port_model p;
        p = ports[n];
        p.registers_reset();
        p.tx_flushed.clear();
        foreach (p.data[i])
          p.data[i].may_lose = 0;
        link_loss(n);
      end
      release_loss_allowance = 1;
    endfunction

    // REGISTERS
    // Mirrors a register write and tells whether an ERROR response is due.
    function bit register_write(bit [15:0] address, bit [31:0] value);
      int port;
      bit [15:0] offset;
      if (address >= REG_POOL_QUOTA && address < REG_POOL_QUOTA + 32) begin
        int total;
        port = (address - REG_POOL_QUOTA) / 4;
        total = 0;
        foreach (ports[n])
          total += n == port ? int'(value[9:0]) : ports[n].quota;
        if (total > POOL_GRANULES)
          return 1;
        ports[port].quota = value[9:0];
        return 0;
      end
      if (address < PORT_BASE || address >= PORT_BASE + PORTS * PORT_STRIDE)
        return 0;
      port = (address - PORT_BASE) / PORT_STRIDE;
      offset = (address - PORT_BASE) % PORT_STRIDE;
      case (offset)
        LINK_CTRL:
          ports[port].enable = value[0];
        BB_CREDIT:
          if (!ports[port].enable && value[3:0] >= 1 && value <= 15)
            ports[port].bb_credit = value[3:0];
        RDFS:
          if (!ports[port].enable && value >= 256 && value <= 2112 && value[1:0] == 0)
            ports[port].rdfs = value[11:0];
        default:
          if (offset >= TEMPLATE && offset < TEMPLATE + 128) begin
            int row;
            row = (offset - TEMPLATE) / 8;
            if (offset[2] == 0)
              ports[port].held_word = value;
            else begin
              ports[port].rows[row] = {ports[port].held_word, value};
              template_committed(port, row);
            end
          end
      endcase
      return 0;
    endfunction

    // QUERIES

    function int exact_releases_pending();
      int count;
      count = 0;
      foreach (ports[n])
        foreach (ports[n].releases[i])
          if (!ports[n].releases[i].may_lose)
            count++;
      return count;
    endfunction

    function int exact_tx_pending();
      int count;
      count = 0;
      foreach (ports[n]) begin
        foreach (ports[n].responses[i])
          if (!ports[n].responses[i].may_lose)
            count++;
        foreach (ports[n].data[i])
          if (!ports[n].data[i].may_lose)
            count++;
      end
      return count;
    endfunction

    function int index_of(int port, bit [23:0] s_id, bit [15:0] ox_id);
      port_model p;
      p = ports[port];
      foreach (p.open_list[i])
        if (p.open_list[i].s_id == s_id && p.open_list[i].ox_id == ox_id)
          return p.open_list[i].index;
      return -2;
    endfunction

    // Items that may still be lost are dropped once traffic has settled.
    function void settle();
      foreach (ports[n]) begin
        port_model p;
        p = ports[n];
        for (int i = p.releases.size() - 1; i >= 0; i--)
          if (p.releases[i].may_lose)
            p.releases.delete(i);
        for (int i = p.responses.size() - 1; i >= 0; i--)
          if (p.responses[i].may_lose)
            p.responses.delete(i);
        for (int i = p.data.size() - 1; i >= 0; i--)
          if (p.data[i].may_lose)
            p.data.delete(i);
      end
      release_loss_allowance = 0;
    endfunction

    function void report_pending();
      foreach (ports[n]) begin
        foreach (ports[n].releases[i])
          if (!ports[n].releases[i].may_lose) begin
            if (ports[n].releases[i].notice)
              error($sformatf("notice for %s never came", ports[n].releases[i].owner.name()));
            else
              error($sformatf("sequence of %s starting with %s never came",
                              ports[n].releases[i].owner.name(), ports[n].releases[i].frames[0].name()));
          end
        foreach (ports[n].responses[i])
          if (!ports[n].responses[i].may_lose)
            error($sformatf("port %0d never sent responder %s", n, ports[n].responses[i].expected.name()));
        foreach (ports[n].data[i])
          if (!ports[n].data[i].may_lose)
            error($sformatf("port %0d never sent %s", n, ports[n].data[i].expected.name()));
      end
    endfunction
  endclass

endpackage
