package fcsa_agents_pkg;
  import fcsa_ref_pkg::*;

  function automatic bit [23:0] fabric_id(int n);
    return 24'h0A0001 + 24'(n) * 24'h100;
  endfunction

  function automatic bit [23:0] port_id(int n);
    return 24'hEF0000 + 24'(n);
  endfunction

  function automatic int payload(int low, int high);
    return 4 * rng_range(low / 4, high / 4);
  endfunction

  function automatic bit [23:0] initiator_f_ctl(bit first_sequence, bit last_sequence, bit end_sequence);
    bit [23:0] f_ctl;
    f_ctl = 0;
    f_ctl[FCTL_FIRST_SEQUENCE] = first_sequence;
    f_ctl[FCTL_LAST_SEQUENCE] = last_sequence;
    f_ctl[FCTL_END_SEQUENCE] = end_sequence;
    f_ctl[FCTL_SEQ_INITIATIVE] = end_sequence;
    return f_ctl;
  endfunction

  // LINK PEER STATES
  localparam int PEER_OLS    = 0;
  localparam int PEER_LR     = 1;
  localparam int PEER_LRR    = 2;
  localparam int PEER_ACTIVE = 3;
  localparam int PEER_NOS    = 4;

  function automatic string os_name(bit [31:0] word);
    case (word)
      OS_IDLE:  return "Idle";
      OS_RRDY:  return "R_RDY";
      OS_SOFI2: return "SOFi2";
      OS_SOFN2: return "SOFn2";
      OS_SOFI3: return "SOFi3";
      OS_SOFN3: return "SOFn3";
      OS_EOFN:  return "EOFn";
      OS_EOFT:  return "EOFt";
      OS_EOFA:  return "EOFa";
      OS_NOS:   return "NOS";
      OS_OLS:   return "OLS";
      OS_LR:    return "LR";
      OS_LRR:   return "LRR";
      default:  return $sformatf("%h", word);
    endcase
  endfunction

  // Second byte in its B5h running-disparity form, where the table allows both.
  function automatic bit [31:0] other_form(bit [31:0] word);
    if (word[23:16] == 8'h95 && (word == OS_IDLE || word == OS_RRDY || word == OS_EOFN
                                 || word == OS_EOFT || word == OS_EOFA))
      return {word[31:24], 8'hB5, word[15:0]};
    return word;
  endfunction

  // FC LINK PEER
  // Stands for the fabric on one PCS group: link initialization, frames within the
  // port's credit, R_RDY, and a monitor of everything the port sends.
  class link_peer;
    int number;
    fcsa_model model;

    // settings
    int line_words;                  // words the link delivers in line_cycles cycles
    int line_cycles;
    int line_tokens;
    int empty_percent;
    int ready_low_percent;
    bit ready_low_isolated;
    int ready_share;                 // cycles of ready_cycles with pcs_tx_ready high, spread evenly
    int ready_cycles;                // 0: pcs_tx_ready low at random, ready_low_percent of cycles
    int ready_tokens;
    bit b5_forms;
    int rrdy_inside_percent;
    int min_gap;
    int rrdy_delay_max;
    bit hold_frames;
    bit hold_rrdy;
    bit hold_eof;
    int ols_gap;                     // words between the next EOF and OLS, -1 for none
    int beyond_credit;               // frames it may send past its credit
    bit measure_rrdy;
    bit monitor_on;

    // link state
    int state;
    int link_ups;
    longint active_since;
    longint left_active;
    longint lrr_seen_cycle;
    int accepts;
    bit [31:0] run_word;
    int run_length;

    // credit
    int login_credit;                // BB_Credit that the port advertised, 0 before login
    int credit_limit;
    int outstanding;
    int port_login_limit;
    int port_limit;
    int buffered;
    longint rrdy_due[$];

    // transmit side
    fc_frame queue[$];
    fc_frame current;
    bit [31:0] stream_word[$];
    bit [3:0] stream_ctrl[$];
    int position;
    int gap;
    longint eof_cycles[$];
    int ols_countdown;

    // receive side
    bit in_frame;
    fc_frame incoming;
    int fill_count;
    bit fill_checked;

    // pins
    bit rx_valid;
    bit [31:0] rx_data;
    bit [3:0] rx_ctrl;
    bit tx_ready;
    bit previous_ready;
    bit [31:0] previous_word;
    bit [3:0] previous_ctrl;
    longint word_first_cycle;
    longint low_cycles[$];

    // figures
    longint cycle;
    int rrdy_worst;
    int rrdy_samples;
    int frames_sent;
    int frames_received;
    int frames_aborted;
    int frames_cut;
    int frames_since_up;
    int rrdy_received;

    function new(int number_, fcsa_model model_);
      number = number_;
      model = model_;
      line_words = 7;
      line_cycles = 9;
      line_tokens = 0;
      empty_percent = 5;
      ready_low_percent = 5;
      ready_low_isolated = 0;
      ready_share = 0;
      ready_cycles = 0;
      ready_tokens = 0;
      b5_forms = 1;
      rrdy_inside_percent = 2;
      min_gap = 6;
      rrdy_delay_max = 12;
      hold_frames = 0;
      hold_rrdy = 0;
      hold_eof = 0;
      ols_gap = -1;
      ols_countdown = -1;
      beyond_credit = 0;
      measure_rrdy = 0;
      monitor_on = 0;
      state = PEER_OLS;
      link_ups = 0;
      active_since = 0;
      left_active = -1000;
      lrr_seen_cycle = -1;
      accepts = 0;
      run_word = 0;
      run_length = 0;
      login_credit = 0;
      credit_limit = 1;
      outstanding = 0;
      port_login_limit = 0;
      port_limit = 1;
      buffered = 0;
      current = null;
      position = 0;
      gap = 0;
      in_frame = 0;
      incoming = null;
      fill_count = 0;
      fill_checked = 0;
      rx_valid = 0;
      rx_data = 0;
      rx_ctrl = 0;
      tx_ready = 1;
      previous_ready = 1;
      previous_word = 0;
      previous_ctrl = 0;
      word_first_cycle = 0;
      cycle = 0;
      rrdy_worst = 0;
      rrdy_samples = 0;
      frames_sent = 0;
      frames_received = 0;
      frames_aborted = 0;
      frames_cut = 0;
      frames_since_up = 0;
      rrdy_received = 0;
    endfunction

    function void error(string text);
      model.error($sformatf("port %0d link: %s", number, text));
    endfunction

    function bit active();
      return state == PEER_ACTIVE;
    endfunction

    // Long enough in ACTIVE that the port is surely there too.
    function bit settled();
      return state == PEER_ACTIVE && cycle - active_since > 64;
    endfunction

    function bit idle();
      return queue.size() == 0 && current == null && outstanding == 0 && buffered == 0
             && rrdy_due.size() == 0;
    endfunction

    function void send(fc_frame frame);
      queue.push_back(frame);
    endfunction

    // Test-driven link failure: NOS until released, then OLS.
    function void start_nos();
      abandon_frame();
      left_active = cycle;
      state = PEER_NOS;
    endfunction

    function void end_nos();
      state = PEER_OLS;
    endfunction

    // Test-driven link failure straight into OLS, which the port must also take as a link loss.
    function void start_ols();
      abandon_frame();
      left_active = cycle;
      login_credit = 0;
      port_login_limit = 0;
      state = PEER_OLS;
    endfunction

    function void start_link_reset();
      abandon_frame();
      left_active = cycle;
      state = PEER_LR;
    endfunction

    function void abandon_frame();
      if (current != null) begin
        model.rx_cut(number);
        current = null;
      end
    endfunction

    function void enter_active();
      state = PEER_ACTIVE;
      link_ups++;
      active_since = cycle;
      frames_since_up = 0;
      outstanding = 0;
      credit_limit = login_credit > 0 ? login_credit : 1;
      port_limit = port_login_limit > 0 ? port_login_limit : 1;
      buffered = 0;
      rrdy_due.delete();
      eof_cycles.delete();
      gap = 0;
    endfunction

    function void link_down();
      abandon_frame();
      login_credit = 0;
      port_login_limit = 0;
      state = PEER_LR;
    endfunction

    // ONE CLK_LINK CYCLE
    // The word on the pins may change under a low pcs_tx_ready only in a link reset.
    function void step(bit [31:0] tx_data, bit [3:0] tx_ctrl, bit link_reset);
      if (previous_ready || link_reset)
        word_first_cycle = cycle;
      else if (monitor_on && (tx_data != previous_word || tx_ctrl != previous_ctrl))
        error($sformatf("pcs_tx word changed from %s to %s while pcs_tx_ready was low",
                        os_name(previous_word), os_name(tx_data)));
      previous_word = tx_data;
      previous_ctrl = tx_ctrl;
      if (tx_ready && monitor_on)
        receive(tx_data, tx_ctrl);
      else
        low_cycles.push_back(cycle);
      while (low_cycles.size() > 0 && low_cycles[0] + 64 < cycle)
        void'(low_cycles.pop_front());
      previous_ready = tx_ready;

      cycle++;
      drive_ready();
      drive_word();
    endfunction

    function void drive_ready();
      if (ready_cycles > 0) begin
        ready_tokens += ready_share;
        tx_ready = ready_tokens >= ready_cycles;
        if (tx_ready)
          ready_tokens -= ready_cycles;
        if (ready_low_percent > 0 && rng_chance(ready_low_percent))
          tx_ready = 0;
      end else if (ready_low_isolated)
        tx_ready = !tx_ready ? 1 : !rng_chance(ready_low_percent);
      else
        tx_ready = !rng_chance(ready_low_percent);
    endfunction

    // RECEIVE (words taken from the port)
    function void receive(bit [31:0] word, bit [3:0] ctrl);
      if (ctrl == CTRL_DATA) begin
        if (in_frame)
          incoming.words.push_back(word);
        else
          error($sformatf("data word %h outside a frame", word));
        return;
      end
      if (ctrl != CTRL_OS || word[31:24] != 8'hBC) begin
        error($sformatf("control pattern %b on word %h", ctrl, word));
        return;
      end

      if (word == run_word)
        run_length++;
      else begin
        run_word = word;
        run_length = 1;
      end

      case (word)
        OS_SOFI2, OS_SOFN2, OS_SOFI3, OS_SOFN3: frame_start(word);
        OS_EOFN, OS_EOFT, OS_EOFA: frame_end(word);
        OS_IDLE: begin
          fill_word();
          if (state == PEER_LRR)
            enter_active();
        end
        OS_RRDY: begin
          fill_word();
          if (state == PEER_LRR)
            enter_active();
          rrdy_in();
        end
        OS_OLS, OS_NOS, OS_LR, OS_LRR: primitive_word(word);
        default: error($sformatf("unknown ordered set %h", word));
      endcase
    endfunction

    function void cut_incoming();
      if (in_frame) begin
        frames_cut++;
        model.observe_cut(number, incoming);
        in_frame = 0;
      end
    endfunction

    function void primitive_word(bit [31:0] word);
      if (in_frame) begin
        if (run_length == 1 && word != OS_OLS && word != OS_NOS && state == PEER_ACTIVE)
          error($sformatf("%s inside a transmitted frame", os_name(word)));
        cut_incoming();
      end
      fill_count = 0;
      fill_checked = 1;
      if (run_length != 3)
        return;
      case (state)
        PEER_OLS: begin
          if (word == OS_OLS)
            state = PEER_LR;
          else if (word == OS_LR)
            state = PEER_LRR;
        end
        PEER_LR: begin
          if (word == OS_LRR)
            enter_active();
          else if (word == OS_LR)
            state = PEER_LRR;
        end
        PEER_LRR: begin
          if (word == OS_LRR)
            enter_active();
        end
        PEER_ACTIVE: begin
          if (word == OS_OLS || word == OS_NOS)
            link_down();
          else if (word == OS_LR) begin
            error("LR from a port in ACTIVE");
            state = PEER_LRR;
          end else
            error($sformatf("%s from a port in ACTIVE", os_name(word)));
        end
        default: ;
      endcase
      if (word == OS_LRR && lrr_seen_cycle < 0)
        lrr_seen_cycle = cycle;
    endfunction

    function void fill_word();
      if (in_frame) begin
        error($sformatf("%s inside a transmitted frame", os_name(run_word)));
        cut_incoming();
      end
      fill_count++;
    endfunction

    function void frame_start(bit [31:0] sof);
      if (in_frame) begin
        error("SOF inside a transmitted frame");
        cut_incoming();
      end
      if (state != PEER_ACTIVE && cycle - left_active > 24)
        error($sformatf("frame started while the link is not active (peer state %0d)", state));
      if (fill_checked && fill_count < 6)
        error($sformatf("only %0d fill words since the last frame or primitive sequence", fill_count));
      if (buffered >= port_limit)
        error($sformatf("frame sent beyond the port's transmit credit (%0d)", port_limit));
      buffered++;
      frames_since_up++;
      in_frame = 1;
      incoming = new();
      incoming.sof = sof;
    endfunction

    function void frame_end(bit [31:0] eof);
      bit [31:0] crc;
      if (!in_frame) begin
        error($sformatf("%s outside a frame", os_name(eof)));
        return;
      end
      in_frame = 0;
      fill_count = 0;
      fill_checked = 1;
      frames_received++;
      if (eof == OS_EOFA)
        frames_aborted++;
      rrdy_due.push_back(cycle + rng_range(1, rrdy_delay_max));
      incoming.eof = eof;
      if (incoming.words.size() < 7) begin
        error($sformatf("frame of %0d words before EOF", incoming.words.size()));
        return;
      end
      crc = incoming.words.pop_back();
      if (eof != OS_EOFA && crc != incoming.crc()) begin
        error($sformatf("CRC %h on %s, expected %h", crc, incoming.name(), incoming.crc()));
        return;
      end
      if (incoming.r_ctl() == RCTL_LS_ACC && incoming.words.size() >= 8 && incoming.words[6] == 32'h02000000) begin
        login_credit = incoming.words[7][15:0];
        credit_limit = login_credit;
      end
      if (incoming.r_ctl() == RCTL_LS_ACC)
        accepts++;
      model.observe_tx(number, incoming);
    endfunction

    function void rrdy_in();
      int latency;
      int lows;
      rrdy_received++;
      if (state != PEER_ACTIVE) begin
        // the port may still be in ACTIVE until it has seen three words of our primitive sequence
        if (cycle - left_active > 24)
          error("R_RDY while the link is not active");
        return;
      end
      if (outstanding == 0) begin
        error("R_RDY with no frame outstanding");
        return;
      end
      outstanding--;
      if (eof_cycles.size() > 0) begin
        latency = int'(word_first_cycle - eof_cycles.pop_front());
        lows = 0;
        foreach (low_cycles[i])
          if (low_cycles[i] >= word_first_cycle - latency && low_cycles[i] < word_first_cycle)
            lows++;
        if (measure_rrdy) begin
          rrdy_samples++;
          if (latency > rrdy_worst)
            rrdy_worst = latency;
          if (latency > 5 + lows)
            error($sformatf("R_RDY %0d cycles after the EOF word, with %0d pcs_tx_ready low cycles between",
                            latency, lows));
        end
      end
    endfunction

    // TRANSMIT (words to the port)
    function void drive_word();
      bit [31:0] word;
      bit [3:0] ctrl;
      if (ols_countdown == 0)
        start_ols();
      if (ols_countdown >= 0)
        ols_countdown--;
      rx_valid = 1;
      rx_ctrl = CTRL_OS;
      case (state)
        PEER_OLS:  word = OS_OLS;
        PEER_LR:   word = OS_LR;
        PEER_LRR:  word = OS_LRR;
        PEER_NOS:  word = OS_NOS;
        default:   word = OS_IDLE;
      endcase
      // 7 words in 9 cycles is 28.0 Gb/s, the 32GFC line rate; the PCS pins could carry 36 Gb/s
      line_tokens += line_words;
      if (line_tokens > 2 * line_cycles - 1)
        line_tokens = 2 * line_cycles - 1;
      if (line_tokens < line_cycles || rng_chance(empty_percent)) begin
        rx_valid = 0;
        rx_data = rng();
        rx_ctrl = rng();
        return;
      end
      line_tokens -= line_cycles;
      if (state != PEER_ACTIVE) begin
        rx_data = word;
        return;
      end

      if (current != null) begin
        if (rrdy_ready() && position > 1 && position < stream_word.size() - 1
            && rng_chance(rrdy_inside_percent)) begin
          send_rrdy();
          return;
        end
        if (hold_eof && position == stream_word.size() - 1) begin
          rx_valid = 0;
          return;
        end
        rx_data = stream_word[position];
        rx_ctrl = stream_ctrl[position];
        position++;
        if (position == stream_word.size())
          frame_done();
        return;
      end

      if (rrdy_ready()) begin
        send_rrdy();
        gap++;
        return;
      end
      if (queue.size() > 0 && !hold_frames && outstanding < credit_limit + beyond_credit && gap >= min_gap) begin
        start_frame();
        rx_data = stream_word[0];
        rx_ctrl = stream_ctrl[0];
        position = 1;
        return;
      end
      rx_data = b5_forms && rng_chance(30) ? other_form(OS_IDLE) : OS_IDLE;
      gap++;
    endfunction

    function bit rrdy_ready();
      return !hold_rrdy && rrdy_due.size() > 0 && rrdy_due[0] <= cycle;
    endfunction

    function void send_rrdy();
      void'(rrdy_due.pop_front());
      buffered--;
      rx_data = b5_forms && rng_chance(30) ? other_form(OS_RRDY) : OS_RRDY;
      rx_ctrl = CTRL_OS;
    endfunction

    function void start_frame();
      bit [31:0] crc;
      int middle;
      current = queue.pop_front();
      outstanding++;
      stream_word.delete();
      stream_ctrl.delete();
      stream_word.push_back(current.sof);
      stream_ctrl.push_back(CTRL_OS);
      middle = current.words.size() / 2;
      foreach (current.words[i]) begin
        if (current.fault == FAULT_OS && i == middle) begin
          stream_word.push_back(OS_OLS);
          stream_ctrl.push_back(CTRL_OS);
        end
        stream_word.push_back(current.words[i]);
        stream_ctrl.push_back(current.fault == FAULT_CODE && i == middle ? 4'b0100 : CTRL_DATA);
      end
      crc = current.crc();
      if (current.fault == FAULT_CRC)
        crc = crc ^ 32'h00010000;
      stream_word.push_back(crc);
      stream_ctrl.push_back(CTRL_DATA);
      if (current.fault == FAULT_NO_EOF)
        return;
      if (current.fault == FAULT_EOFA)
        stream_word.push_back(b5_forms && rng_chance(50) ? other_form(OS_EOFA) : OS_EOFA);
      else
        stream_word.push_back(b5_forms && rng_chance(30) ? other_form(current.eof) : current.eof);
      stream_ctrl.push_back(CTRL_OS);
    endfunction

    function void frame_done();
      if (ols_gap >= 0) begin
        ols_countdown = ols_gap;
        ols_gap = -1;
      end
      eof_cycles.push_back(cycle);
      frames_sent++;
      gap = current.fault == FAULT_NO_EOF ? min_gap : 0;
      if (current.words.size() >= 7 && current.r_ctl() == RCTL_ELS_REQ
          && current.fc_type() == TYPE_ELS && current.fault == FAULT_NONE
          && (current.words[6][31:24] == ELS_FLOGI || current.words[6][31:24] == ELS_PLOGI)) begin
        port_login_limit = current.words[7][15:0] == 0 ? 1 : current.words[7][15:0];
        port_limit = port_login_limit;
      end
      model.rx_frame(number, current);
      current = null;
    endfunction

  endclass

  // EMULATOR TRANSMIT SOURCE
  class tx_request;
    int port;
    fc_frame frame;
    bit sofi;
    bit class2;
    int gap_beat;                    // beat after which the emulator pauses, -1 for none
    int gap_cycles;
    bit flushed;                     // the test knows the port's link is down
    bit stray;                       // one beat without emu_tx_first, outside any frame
    int stalls;                      // cycles with a beat held by emu_tx_ready low
  endclass

  class emu_source;
    fcsa_model model;
    tx_request queue[PORTS][$];
    tx_request current;
    int beat;
    int beats;
    int gap_left;
    bit hold;
    int idle_percent;
    int frames_taken[PORTS];

    bit valid;
    bit [127:0] data;
    bit first;
    bit last;
    bit [3:0] bytes;
    bit [2:0] port;
    bit sofi;
    bit class2;

    function new(fcsa_model model_);
      model = model_;
      current = null;
      hold = 0;
      idle_percent = 10;
      valid = 0;
      data = 0;
      first = 0;
      last = 0;
      bytes = 0;
      port = 0;
      sofi = 0;
      class2 = 0;
      foreach (frames_taken[n])
        frames_taken[n] = 0;
    endfunction

    function void send(tx_request request);
      queue[request.port].push_back(request);
    endfunction

    function bit idle();
      if (current != null)
        return 0;
      foreach (queue[n])
        if (queue[n].size() > 0)
          return 0;
      return 1;
    endfunction

    function int queued(int n);
      return queue[n].size() + (current != null && current.port == n ? 1 : 0);
    endfunction

    // The frame in progress is lost to a system reset.
    function void abandon();
      current = null;
      valid = 0;
    endfunction

    function void step(bit ready, bit [7:0] port_ready, bit [7:0] link_settled);
      bit busy;
      busy = current != null;
      if (valid && ready) begin
        if (model.verbose)
          $display("%.1f ns: emu_tx beat %0d of frame #%0d to port %0d first %b last %b bytes %0d data %h",
                   $realtime, beat, current.frame.serial, current.port, first, last, bytes, data);
        if (current.stray) begin
          model.emu_tx_errors.add();
          busy = 0;
        end else begin
          // A gap before TX_START_BEATS beats are in comes before the port may start the frame.
          if (beat == 0) begin
            model.emu_tx_frame(current.port, current.frame, current.gap_beat + 1 >= TX_START_BEATS, current.flushed,
                               !link_settled[current.port]);
            frames_taken[current.port]++;
          end
          beat++;
          busy = beat < beats;
        end
      end else if (valid) begin
        current.stalls++;
        return;
      end

      valid = 0;
      if (!busy) begin
        current = null;
        if (!hold && !rng_chance(idle_percent))
          busy = pick(port_ready);
      end
      if (!busy)
        return;
      if (current.gap_beat >= 0 && beat == current.gap_beat + 1 && gap_left > 0) begin
        gap_left--;
        return;
      end
      drive_beat();
    endfunction

    function bit pick(bit [7:0] port_ready);
      int choices[$];
      int n;
      for (int p = 0; p < PORTS; p++)
        if (queue[p].size() > 0 && (port_ready[p] || queue[p][0].stray))
          choices.push_back(p);
      if (choices.size() == 0)
        return 0;
      n = choices[rng_range(0, choices.size() - 1)];
      current = queue[n].pop_front();
      beat = 0;
      beats = (current.frame.bytes() + 15) / 16;
      gap_left = current.gap_cycles;
      return 1;
    endfunction

    function void drive_beat();
      int total;
      valid = 1;
      data = 0;
      for (int w = 0; w < 4; w++) begin
        int i;
        i = 4 * beat + w;
        data[127 - 32 * w -: 32] = i < current.frame.words.size() ? current.frame.words[i] : rng();
      end
      first = beat == 0 && !current.stray;
      last = beat == beats - 1 || current.stray;
      total = current.frame.bytes();
      bytes = last ? total[3:0] : 4'd0;
      port = current.port;
      sofi = current.sofi;
      class2 = current.class2;
    endfunction
  endclass

  // EMULATOR RECEIVE SINK
  class emu_sink;
    fcsa_model model;
    int ready_percent;
    bit hold_ready;
    bit ready;

    bit pending;
    bit [127:0] pending_data;
    bit [16:0] pending_side;

    bit in_sequence;
    bit in_frame;
    int sequence_port;
    int sequence_index;
    fc_frame frames[$];
    fc_frame current;

    longint data_bytes;
    int sequences;
    int notices;

    function new(fcsa_model model_);
      model = model_;
      ready_percent = 100;
      hold_ready = 0;
      ready = 1;
      pending = 0;
      in_sequence = 0;
      in_frame = 0;
      data_bytes = 0;
      sequences = 0;
      notices = 0;
    endfunction

    function void error(string text);
      model.error($sformatf("emu_rx: %s", text));
    endfunction

    function bit busy();
      return in_sequence;
    endfunction

    // A reset of the release side ends the sequence in progress.
    function void cut();
      if (in_sequence) begin
        if (in_frame)
          frames.push_back(current);
        model.observe_partial(sequence_port, frames);
      end
      in_sequence = 0;
      in_frame = 0;
      frames.delete();
      pending = 0;
    endfunction

    function void step(bit valid, bit [127:0] data, bit first, bit last, bit [3:0] bytes, bit [2:0] port,
                       bit [5:0] index, bit seq_end, bit drop, bit in_reset);
      bit [16:0] side;
      side = {first, last, bytes, port, index, seq_end, drop};
      if (pending && !in_reset) begin
        if (!valid)
          error("emu_rx_valid fell before the beat was taken");
        else if (data != pending_data || side != pending_side)
          error("emu_rx beat changed before it was taken");
      end
      if (valid && ready && !in_reset)
        take(data, first, last, bytes, port, index, seq_end, drop);
      pending = valid && !ready && !in_reset;
      pending_data = data;
      pending_side = side;
      ready = hold_ready ? 0 : rng_chance(ready_percent);
    endfunction

    function void take(bit [127:0] data, bit first, bit last, bit [3:0] bytes, bit [2:0] port, bit [5:0] index,
                       bit seq_end, bit drop);
      int words;
      if (drop) begin
        if (!first || !last || !seq_end || data != 0 || bytes != 0)
          error($sformatf("notice beat with first %b last %b seq_end %b bytes %0d data %h",
                          first, last, seq_end, bytes, data));
        if (in_sequence)
          error($sformatf("notice for port %0d index %0d inside a sequence of port %0d index %0d",
                          port, index, sequence_port, sequence_index));
        notices++;
        model.observe_notice(port, index);
        return;
      end
      if (first) begin
        if (in_frame)
          error("emu_rx_first inside a frame");
        if (!in_sequence) begin
          in_sequence = 1;
          sequence_port = port;
          sequence_index = index;
          frames.delete();
        end
        current = new();
        in_frame = 1;
      end else if (!in_frame) begin
        error("beat outside a frame");
        return;
      end
      if (port != sequence_port || index != sequence_index)
        error($sformatf("port %0d index %0d inside a sequence of port %0d index %0d",
                        port, index, sequence_port, sequence_index));
      if (seq_end && !last)
        error("emu_rx_seq_end without emu_rx_last");
      if (!last && bytes != 0)
        error($sformatf("emu_rx_bytes %0d on a beat that is not the last", bytes));
      words = 4;
      if (last && bytes != 0) begin
        if (bytes[1:0] != 0)
          error($sformatf("emu_rx_bytes %0d", bytes));
        words = bytes / 4;
      end
      for (int w = 0; w < words; w++)
        current.words.push_back(data[127 - 32 * w -: 32]);
      data_bytes += 4 * words;
      if (!last)
        return;
      in_frame = 0;
      frames.push_back(current);
      if (current.words.size() < 6)
        error($sformatf("frame of %0d bytes on emu_rx", 4 * current.words.size()));
      if (seq_end) begin
        sequences++;
        model.observe_release(sequence_port, sequence_index, frames);
        in_sequence = 0;
        frames.delete();
      end
    endfunction
  endclass

  // TRAFFIC
  // Frames are built here rather than in the bench module, whose tasks the compiler copies into
  // every caller.
  class traffic_builder;
    link_peer peers[PORTS];
    bit [15:0] next_ox[PORTS];

    function new(link_peer peers_[PORTS]);
      peers = peers_;
      foreach (next_ox[n])
        next_ox[n] = 16'h0100 * 16'(n + 1);
    endfunction

    function bit [15:0] take_ox(int n);
      next_ox[n]++;
      return next_ox[n] - 1;
    endfunction

    // One sequence as frames, SEQ_CNT from seq_cnt on.
    function void build_sequence(output fc_frame frames[$], input int n, input bit class2, input int sizes[$],
                                 input bit [23:0] s_id, input bit [15:0] ox_id, input bit [15:0] rx_id,
                                 input bit [7:0] seq_id, input bit [15:0] seq_cnt, input bit first_sequence,
                                 input bit last_sequence);
      frames.delete();
      foreach (sizes[k]) begin
        bit final_frame;
        final_frame = k == sizes.size() - 1;
        frames.push_back(make_frame(class2, k == 0, RCTL_DATA, port_id(n), s_id, TYPE_FCP,
                                    initiator_f_ctl(first_sequence, last_sequence, final_frame), seq_id,
                                    seq_cnt + 16'(k), ox_id, rx_id, rng(), sizes[k]));
      end
    endfunction

    function void send_frames(int n, fc_frame frames[$]);
      foreach (frames[k])
        peers[n].send(frames[k]);
    endfunction

    function void send_order(int n, fc_frame frames[$], int order[$]);
      foreach (order[k])
        peers[n].send(frames[order[k]]);
    endfunction

    // A whole exchange in one sequence, sent in order.
    function void send_exchange(int n, bit class2, int sizes[$]);
      fc_frame frames[$];
      bit [15:0] seq_cnt;
      seq_cnt = rng_chance(10) ? 16'hFFFF - 16'(rng_range(0, 2)) : 16'(rng_range(0, 1000));
      build_sequence(frames, n, class2, sizes, fabric_id(n), take_ox(n), 16'hFFFF, 8'(rng()), seq_cnt, 1, 1);
      send_frames(n, frames);
    endfunction

    function fc_frame els_request(int n, bit [7:0] command, bit class2, int peer_credit);
      fc_frame frame;
      bit flogi;
      flogi = command == ELS_FLOGI;
      frame = make_frame(class2, 1, RCTL_ELS_REQ, flogi ? 24'hFFFFFE : port_id(n), flogi ? 24'h000000 : fabric_id(n),
                         TYPE_ELS, initiator_f_ctl(1, 0, 1), 8'(rng()), 16'h0000, take_ox(n), 16'hFFFF, 32'h0,
                         command == ELS_PRLI ? 20 : 116);
      frame.words[6] = command == ELS_PRLI ? 32'h20100014 : {command, 24'h000000};
      if (command != ELS_PRLI)
        frame.words[7] = {16'h2020, 16'(peer_credit)};
      return frame;
    endfunction

    // ABTS from an initiator, naming its exchange by OX_ID and RX_ID.
    function fc_frame abts_request(int n, bit class2, bit [23:0] s_id, bit [15:0] ox_id, bit [15:0] rx_id);
      return make_frame(class2, 1, RCTL_ABTS, port_id(n), s_id, TYPE_BLS, initiator_f_ctl(0, 0, 1), 8'(rng()),
                        16'h0000, ox_id, rx_id, 32'h0, 0);
    endfunction

    // A frame from the emulator, replying in an exchange that the fabric began.
    function tx_request emulator_frame(int n, int bytes);
      tx_request request;
      bit [23:0] f_ctl;
      request = new();
      request.port = n;
      request.sofi = rng_chance(50);
      request.class2 = rng_chance(20);
      request.gap_beat = -1;
      request.gap_cycles = 0;
      request.flushed = 0;
      request.stray = 0;
      request.stalls = 0;
      f_ctl = 0;
      f_ctl[FCTL_EXCHANGE_CONTEXT] = 1;
      f_ctl[FCTL_END_SEQUENCE] = rng_chance(50);
      request.frame = make_frame(request.class2, request.sofi, RCTL_DATA, fabric_id(n), port_id(n), TYPE_FCP,
                                 f_ctl, 8'(rng()), 16'(rng()), 16'(rng()), 16'(rng_range(0, 63)), rng(), bytes);
      return request;
    endfunction
  endclass

endpackage
