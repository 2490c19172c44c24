// ============================================================================
// card_ref_pkg.sv : transaction-level reference model and reply checker
// ============================================================================
`timescale 1ps/1ps
package card_ref_pkg;
  import card_tb_pkg::*;

  typedef enum int {
    MSG_GET,
    MSG_GET_ALL,
    MSG_CLEAR,
    MSG_REG_READ,
    MSG_REG_WRITE,
    MSG_BAD
  } message_e;

  // ==========================================================================
  // Message sent by the host
  // ==========================================================================
  class message;
    int          port;
    message_e    kind;
    logic [31:0] tag;
    logic [7:0]  rol;
    logic [7:0]  sequence_number;
    logic [7:0]  service;
    logic [31:0] words[$];
    logic [31:0] ids[$];
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    realtime     t_sent;
    realtime     t_reply;
    bit          answered;
    bit          may_be_lost;     // sent around a reset that can drop it
    bit          may_be_busy;
    bit          may_be_not_ready;
    bit          may_be_cut;      // reply may stop at a datagram boundary
    int          refused_at = -1; // access that must be refused, status 6
    logic [7:0]  status;
    logic [31:0] reply[$];
    logic [31:0] read_values[$];
    int          datagrams;
    logic [47:0] reply_mac;
    logic [31:0] reply_ip;
  endclass

  // ==========================================================================
  // Kept settings and the parameter record
  // ==========================================================================
  class card_settings;
    logic [47:0] mac [PORTS];
    logic [31:0] ip  [PORTS];
    logic [31:0] age_limit;

    function new(logic [47:0] mac0 = 48'h0200_0000_0010, logic [31:0] ip0 = 32'h0A00_000A,
                 logic [47:0] mac1 = 48'h0200_0000_0011, logic [31:0] ip1 = 32'h0A00_000B,
                 logic [31:0] age_limit = 0);
      mac[0] = mac0;
      ip[0]  = ip0;
      mac[1] = mac1;
      ip[1]  = ip1;
      this.age_limit = age_limit;
    endfunction

    function bit equals(card_settings other);
      return mac[0] == other.mac[0] && mac[1] == other.mac[1] && ip[0] == other.ip[0] &&
             ip[1] == other.ip[1] && age_limit == other.age_limit;
    endfunction

    function string describe();
      return $sformatf("port 0 %012h %08h, port 1 %012h %08h, age limit %0d", mac[0], ip[0],
                       mac[1], ip[1], age_limit);
    endfunction

    // ten words at PARAMETER_BASE, the last one the CRC of the nine before
    function void record(ref logic [31:0] words[$]);
      logic [7:0] data[$];
      words = '{RECORD_MARKER, RECORD_VERSION, {16'h0, mac[0][47:32]}, mac[0][31:0], ip[0],
                {16'h0, mac[1][47:32]}, mac[1][31:0], ip[1], age_limit};
      words_to_bytes(words, data);
      words.push_back(flash_crc(data));
    endfunction

    // Addresses formed from the unique ID and the slot when the record is
    // not used, with the default age limit
    function void derive(logic [63:0] unique_id, int slot, bit parity_good, logic [31:0] default_age = 0);
      logic [39:0] fold = unique_id[39:0] ^ {16'h0, unique_id[63:40]};
      logic [7:0]  third = parity_good ? 8'(slot) : fold[15:8];
      for (int p = 0; p < PORTS; p++) begin
        mac[p] = {8'h02, fold[39:1], 1'(p)};
        ip[p]  = {8'd10, fold[7:0], third, 8'(10 + p)};
      end
      age_limit = default_age;
    endfunction
  endclass

  // ==========================================================================
  // Flash unit register rules
  // ==========================================================================
  // The bench keeps the written mask of the page buffer and the busy state,
  // and the model tells which access of a message must be refused.
  class flash_rules;
    bit          busy;
    bit          reload_armed;
    bit          capacity_good = 1;
    logic [63:0] written;
    logic [23:0] address;

    // command write with the copies of FLASH_ADDRESS taken now
    function bit command_refused(logic [31:0] command);
      if (busy || reload_armed) return 1;
      case (command)
        FLASH_READ_PAGE:    return written != 0;
        FLASH_PROGRAM_PAGE: return !capacity_good || written != '1 || address[7:0] != 0 ||
                                   !in_update(address);
        FLASH_ERASE_SECTOR: return !capacity_good || address[11:0] != 0 || !in_update(address);
        FLASH_ERASE_BLOCK:  return !capacity_good || address[15:0] != 0 || !in_update(address);
        FLASH_CRC_COMMAND:  return 0;
        FLASH_STORE:        return !capacity_good;
        FLASH_LOAD:         return 0;
        default:            return 1;
      endcase
    endfunction

    function bit in_update(logic [23:0] value);
      return value >= UPDATE_FIRST && value <= UPDATE_LAST;
    endfunction

    // Outcome of one access, and the state that it leaves
    function bit access_refused(bit write, logic [15:0] target, logic [31:0] value);
      bit buffer = target >= REG_FLASH_BUFFER && target < REG_FLASH_BUFFER + 64;
      if (buffer && (busy || reload_armed)) return 1;
      if (buffer && write) written[target - REG_FLASH_BUFFER] = 1'b1;
      if (!write || buffer) return 0;
      case (target)
        REG_FLASH_ADDRESS: begin
          if (busy || reload_armed) return 1;
          address = value[23:0];
        end
        REG_FLASH_LENGTH:  if (busy || reload_armed) return 1;
        REG_RELOAD:        return 1;
        REG_FLASH_COMMAND: begin
          if (command_refused(value)) return 1;
          if (value == FLASH_PROGRAM_PAGE || value == FLASH_READ_PAGE) written = 0;
          busy = 1;
        end
        default: ;
      endcase
      return 0;
    endfunction

    // index of the first refused access of a message, or -1
    // The key arms only the access directly after it in the same message.
    function int first_refused(bit write, logic [15:0] addresses[$], logic [31:0] values[$]);
      bit key = 0;
      for (int i = 0; i < addresses.size(); i++) begin
        bit next_key = write && addresses[i] == REG_RELOAD_KEY && values[i] == RELOAD_KEY;
        if (write && addresses[i] == REG_RELOAD && key && !busy && !reload_armed) begin
          reload_armed = 1;
          key = 0;
          continue;
        end
        if (access_refused(write, addresses[i], write ? values[i] : 32'h0)) return i;
        key = next_key;
      end
      return -1;
    endfunction

    // a register-domain reset
    function void reset();
      busy = 0;
      reload_armed = 0;
      written = 0;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class card_model;
    // associative for the same reason as the shared queues
    fragment     fragments [int][$];
    fragment     primary   [int];
    bit          key_loose [int];
    realtime     stall_end [LINKS];
    realtime     settle;
    realtime     loose_start;
    realtime     loose_end;
    realtime     lost_start;
    realtime     lost_end;
    int          errors;
    int          shown;
    int          checked_found;
    int          checked_absent;
    int          neighbours;
    int          rob_checks;
    message      open_clears[$];

    function new();
      settle = 20us;
      for (int l = 0; l < LINKS; l++) fragments[l] = {};
      loose_start = -1.0;
      loose_end = -1.0;
      lost_start = -1.0;
      lost_end = -1.0;
    endfunction

    function void flag(string what);
      errors++;
      shown++;
      if (shown <= 200) $display("%t ref: %s", $realtime, what);
    endfunction

    // ------------------------------------------------------------------------
    // Fragment closed at the source
    // ------------------------------------------------------------------------
    function void on_close(fragment item);
      int key;
      fragment first;
      fragments[item.link].push_back(item);
      item.hold = HOLD_PENDING;
      item.held_slot_allowed = 0;
      item.held_slot_required = 0;
      if (loose_end >= 0 && item.t_close >= loose_start && item.t_bof <= loose_end) begin
        item.status_allowed |= FS_WRITE_LOST | FS_LINK_ERROR | FS_MISSING | FS_OVERRUN |
                               FS_HEADER | FS_MISMATCH | FS_PARITY;
        item.min_words = 0;
        item.hold = HOLD_MAYBE;
      end
      if (!item.has_id) begin
        item.hold = HOLD_ORPHAN;
        return;
      end
      key = int'(item.l1id[11:0]);
      key += 4096 * item.link;
      first = primary.exists(key) ? primary[key] : null;
      if (key_loose.exists(key) && key_loose[key]) begin
        item.held_slot_allowed = 1;
      end else if (first != null && (first.hold == HOLD_HELD || first.hold == HOLD_PENDING)) begin
        // inserts of one link keep their order, so the earlier one is there
        item.held_slot_required = 1;
        item.held_slot_allowed = 1;
      end else if (first != null && first.hold != HOLD_FREED) begin
        item.held_slot_allowed = 1;
        key_loose[key] = 1;
      end else begin
        primary[key] = item;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Certainty of inserts
    // ------------------------------------------------------------------------
    function void update(realtime now);
      for (int l = 0; l < LINKS; l++)
        foreach (fragments[l][i]) begin
          fragment item = fragments[l][i];
          realtime start = item.t_close > stall_end[l] ? item.t_close : stall_end[l];
          if (item.hold == HOLD_PENDING && now > start + settle) begin
            item.hold = HOLD_HELD;
            item.t_certain = start + settle;
          end
        end
    endfunction

    // every stored fragment is discarded
    function void core_reset(realtime start, realtime finish);
      for (int l = 0; l < LINKS; l++) begin
        foreach (fragments[l][i]) begin
          fragment item = fragments[l][i];
          if (item.t_close < start) item.hold = HOLD_FREED;
          else if (item.t_bof < finish) item.hold = HOLD_MAYBE;
        end
      end
      primary.delete();
      key_loose.delete();
    endfunction

    function void release_orphans(int link);
      foreach (fragments[link][i])
        if (fragments[link][i].hold == HOLD_ORPHAN) fragments[link][i].hold = HOLD_FREED;
    endfunction

    function void mark_all_keys_loose(int link);
      foreach (fragments[link][i])
        if (fragments[link][i].has_id) key_loose[4096 * link + int'(fragments[link][i].l1id[11:0])] = 1;
    endfunction

    function int held_pages(int link);
      int pages = 0;
      foreach (fragments[link][i]) begin
        fragment item = fragments[link][i];
        if (item.hold == HOLD_HELD || item.hold == HOLD_ORPHAN)
          pages += item.max_words == 0 ? 1 : (item.max_words + 511) / 512;
      end
      return pages;
    endfunction

    function bit certain_quiet(int link);
      foreach (fragments[link][i])
        if (fragments[link][i].hold == HOLD_PENDING || fragments[link][i].hold == HOLD_MAYBE)
          return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Clears in flight
    // ------------------------------------------------------------------------
    // A clear whose reply never comes stays open, because it may have run.
    function void clear_posted(message request);
      open_clears.push_back(request);
    endfunction

    function void clear_settled(message request);
      foreach (open_clears[i])
        if (open_clears[i] == request) begin
          open_clears.delete(i);
          return;
        end
    endfunction

    // An unanswered clear of id sent before the time may still free it.
    function bit clear_open(logic [31:0] id, realtime sent_by);
      foreach (open_clears[i])
        if (open_clears[i].t_sent < sent_by)
          foreach (open_clears[i].ids[j])
            if (open_clears[i].ids[j] == id) return 1;
      return 0;
    endfunction

    // candidates that may answer a lookup or clear of id
    function void candidates(int link, logic [31:0] id, realtime t_reply, ref fragment list[$],
                             output bit must, input realtime freed_after = -1.0);
      list.delete();
      must = 0;
      foreach (fragments[link][i]) begin
        fragment item = fragments[link][i];
        if (!item.has_id || item.l1id != id || !item.closed) continue;
        if (item.hold == HOLD_ORPHAN) continue;
        if (item.t_close > t_reply) continue;
        // A lookup accepted before the freeing clear completed still reads
        // the stored data.
        if (item.hold == HOLD_FREED && (freed_after < 0 || item.t_free_done <= freed_after)) continue;
        list.push_back(item);
      end
    endfunction

    function bit must_hold(int link, logic [31:0] id, realtime t_sent);
      foreach (fragments[link][i]) begin
        fragment item = fragments[link][i];
        if (item.has_id && item.l1id == id && item.hold == HOLD_HELD && item.t_certain < t_sent)
          return 1;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // ROB fragment of one link
    // ------------------------------------------------------------------------
    function int check_rob(int link, logic [31:0] id, const ref logic [31:0] words[$],
                           input int start, input message request);
      int          size;
      logic [31:0] status;
      logic [31:0] stored[$];
      fragment     list[$];
      fragment     match;
      bit          must;
      string       where = $sformatf("port %0d tag %08h link %0d id %08h", request.port,
                                     request.tag, link, id);
      rob_checks++;
      if (start + 15 > words.size()) begin
        flag($sformatf("%s: ROB fragment cut short", where));
        return words.size();
      end
      size   = int'(words[start + 1]);
      status = words[start + 6];
      if (words[start] != ROB_MARKER) flag($sformatf("%s: ROB marker %08h", where, words[start]));
      if (words[start + 2] != 15) flag($sformatf("%s: ROB header size %0d", where, words[start + 2]));
      if (words[start + 5] != 2) flag($sformatf("%s: status element count", where));
      if (words[start + 7][15:8] != link) flag($sformatf("%s: ROB status link %0d", where, words[start + 7][15:8]));
      if (words[start + 7][31:16] > PAGES) flag($sformatf("%s: free pages %0d", where, words[start + 7][31:16]));
      if (words[start + 8] != 15) flag($sformatf("%s: ROD offset %0d", where, words[start + 8]));
      if (words[start + 9] != 5) flag($sformatf("%s: specific element count", where));
      if (words[start + 10] != id) flag($sformatf("%s: ROB level-1 ID %08h", where, words[start + 10]));
      if (size < 15 || start + size > words.size()) begin
        flag($sformatf("%s: ROB size %0d past the reply of %0d words", where, size, words.size()));
        return words.size();
      end
      if ((status & ~(FS_NOT_FOUND | FS_OVERRUN | FS_MISSING | FS_LINK_ERROR | FS_HELD_SLOT |
                      FS_HEADER | FS_MISMATCH | FS_PARITY | FS_WRITE_LOST)) != 0)
        flag($sformatf("%s: reserved status bits %08h", where, status));

      candidates(link, id, request.t_reply, list, must, request.t_sent);
      must = must_hold(link, id, request.t_sent);

      if (status & FS_NOT_FOUND) begin
        checked_absent++;
        if (size != 15) flag($sformatf("%s: absent ROB of %0d words", where, size));
        if (words[start + 3] != 0 || words[start + 4] != 0 || words[start + 11] != 0 ||
            words[start + 12] != 0 || words[start + 13] != 0 || words[start + 14] != 0)
          flag($sformatf("%s: absent ROB with nonzero ROD fields", where));
        // An open clear of the ID may have run first. Its reply decides.
        if (must && clear_open(id, request.t_reply)) begin
          foreach (list[i])
            if (list[i].hold == HOLD_HELD && list[i].t_certain < request.t_sent && list[i].t_absent < 0)
              list[i].t_absent = request.t_sent;
        end else if (must) begin
          flag($sformatf("%s: absent reply for a held fragment", where));
          foreach (list[i]) list[i].hold = HOLD_MAYBE;
        end
        return start + 15;
      end

      checked_found++;
      for (int i = start + 15; i < start + size; i++) stored.push_back(words[i]);
      foreach (list[i]) begin
        if (list[i].status_allowed & FS_WRITE_LOST && (status & FS_WRITE_LOST)) begin
          match = list[i];
          break;
        end
        if (list[i].hold == HOLD_MAYBE && list[i].min_words == 0) begin
          match = list[i];
          break;
        end
        if (list[i].content_matches(stored)) begin
          match = list[i];
          break;
        end
      end
      if (match == null) begin
        neighbours++;
        if (list.size() > 0) begin
          fragment first = list[0];
          int index = 0;
          while (index < stored.size() && index < first.words.size() && stored[index] == first.words[index]) index++;
          $display("%t ref: %s: first difference at word %0d of %0d (%0d to %0d expected): %08h, expected %08h",
                   $realtime, where, index, stored.size(), first.min_words, first.max_words,
                   index < stored.size() ? stored[index] : 32'hX,
                   index < first.words.size() ? first.words[index] : 32'hX);
        end
        flag($sformatf("%s: returned %0d words that match no held fragment of this ID (%0d candidates)",
                       where, stored.size(), list.size()));
        return start + size;
      end

      // flags
      begin
        logic [31:0] allowed = match.status_required | match.status_allowed;
        logic [31:0] seen = status & ~FS_NOT_FOUND;
        if (match.held_slot_allowed) allowed |= FS_HELD_SLOT;
        if ((seen & match.status_required) != match.status_required)
          flag($sformatf("%s: status %08h lacks %08h", where, seen, match.status_required));
        if (match.held_slot_required && !(seen & FS_HELD_SLOT))
          flag($sformatf("%s: held-slot flag missing", where));
        if ((seen & ~allowed) != 0)
          flag($sformatf("%s: status %08h has unexpected %08h (%s)", where, seen, seen & ~allowed,
                         match.describe()));
      end

      // ROD fields copied into the ROB header
      if (!(status & FS_WRITE_LOST) && stored.size() >= 9) begin
        if (words[start + 3] != stored[2] || words[start + 4] != stored[3] ||
            words[start + 11] != stored[6] || words[start + 12] != stored[7] ||
            words[start + 13] != stored[8] || words[start + 14] != stored[4])
          flag($sformatf("%s: ROB header fields differ from the ROD header", where));
      end

      // Found proves the insert, but not that a clear which may have run
      // after this lookup left the fragment alone.
      if (match.hold == HOLD_PENDING ||
          (match.hold == HOLD_MAYBE && match.t_free_done < request.t_sent)) begin
        match.hold = HOLD_HELD;
        if (request.t_reply < match.t_certain) match.t_certain = request.t_reply;
      end
      return start + size;
    endfunction

    // ------------------------------------------------------------------------
    // Replies
    // ------------------------------------------------------------------------
    function void check_get(message request);
      int position;
      int link = int'(request.rol);
      if (request.reply.size() < 15) begin
        flag($sformatf("port %0d tag %08h: get reply of %0d words", request.port, request.tag,
                       request.reply.size()));
        return;
      end
      position = check_rob(link, request.ids[0], request.reply, 0, request);
      if (position != request.reply.size())
        flag($sformatf("port %0d tag %08h: %0d words after the ROB fragment", request.port,
                       request.tag, request.reply.size() - position));
    endfunction

    function void check_get_all(message request);
      int position;
      logic [5:0] absent;
      logic [31:0] words[$] = request.reply;
      if (words.size() < 9 + 6 * 15) begin
        flag($sformatf("port %0d tag %08h: event reply of %0d words", request.port, request.tag,
                       words.size()));
        return;
      end
      if (words[0] != ROS_MARKER) flag("ROS marker");
      if (words[1] != words.size()) flag($sformatf("ROS size %0d of %0d words", words[1], words.size()));
      if (words[2] != 9) flag("ROS header size");
      if (words[3] != ROD_VERSION) flag("ROS format version");
      if (words[4] != CARD_ID) flag("ROS source ID");
      if (words[5] != 1) flag("ROS status element count");
      if (words[7] != 6) flag("ROS fragment count");
      if (words[8] != request.ids[0]) flag("ROS level-1 ID");
      position = 9;
      for (int l = 0; l < LINKS; l++) begin
        if (position + 15 > words.size()) begin
          flag("ROS fragment cut short");
          return;
        end
        absent[l] = words[position + 6][31];
        position = check_rob(l, request.ids[0], words, position, request);
      end
      if (words[6] != {26'h0, absent}) flag($sformatf("ROS absent mask %08h, ROBs say %02h", words[6], absent));
      if (position != words.size()) flag("ROS words after the last ROB fragment");
    endfunction

    function void check_clear(message request);
      logic [5:0] reported [logic [31:0]];
      int count;
      clear_settled(request);
      if (request.reply.size() < 1) begin
        flag("clear reply without a count");
        return;
      end
      count = int'(request.reply[0]);
      if (request.reply.size() != 1 + 2 * count)
        flag($sformatf("clear reply of %0d words for %0d IDs", request.reply.size(), count));
      for (int i = 0; i < count && 2 + 2 * i < request.reply.size(); i++) begin
        logic [31:0] id = request.reply[1 + 2 * i];
        logic [31:0] mask = request.reply[2 + 2 * i];
        if (mask[31:6] != 0 || mask == 0) flag($sformatf("clear report mask %08h", mask));
        if (reported.exists(id)) reported[id] |= mask[5:0];
        else reported[id] = mask[5:0];
      end

      // An ID named twice is freed by its first clear, so the second one
      // reports it on every link.
      begin
        int seen [logic [31:0]];
        foreach (request.ids[i])
          seen[request.ids[i]] = seen.exists(request.ids[i]) ? seen[request.ids[i]] + 1 : 1;
        foreach (seen[id]) begin
          if (seen[id] > 1 && !(reported.exists(id) && reported[id] == 6'h3F))
            flag($sformatf("clear %08h named %0d times: not reported on every link", id, seen[id]));
          for (int l = 0; l < LINKS; l++) begin
            fragment list[$];
            bit must;
            bit found;
            candidates(l, id, request.t_reply, list, must);
            must = must_hold(l, id, request.t_sent);
            found = !(reported.exists(id) && reported[id][l]);
            if (seen[id] > 1) begin
              found = list.size() > 0;
              if (found) free_held(l, id, list, request, 0);
            end else begin
              // another clear of the ID still in flight may have freed it
              if (!found && must && !clear_open(id, request.t_reply)) begin
                flag($sformatf("clear %08h link %0d: reported not found but held", id, l));
                // follow the card from here on, so one loss fails once
                foreach (list[i]) list[i].hold = HOLD_FREED;
              end
              if (found && list.size() == 0)
                flag($sformatf("clear %08h link %0d: not reported but nothing held", id, l));
              if (found) free_held(l, id, list, request, 1);
            end
            absent_settled(l, id, list);
          end
        end
        foreach (reported[id])
          if (!seen.exists(id)) flag($sformatf("clear report names %08h, not in the message", id));
      end
    endfunction

    // A lookup answered absent while a clear was open is wrong once no clear
    // of the ID remains that could have freed the fragment first.
    function void absent_settled(int l, logic [31:0] id, ref fragment list[$]);
      if (clear_open(id, 1.0e18)) return;
      foreach (list[i])
        if (list[i].t_absent >= 0) begin
          if (list[i].hold == HOLD_HELD)
            flag($sformatf("lookup %08h link %0d sent at %0t: absent reply for a held fragment no clear freed",
                           id, l, list[i].t_absent));
          list[i].t_absent = -1.0;
        end
    endfunction

    // A found report frees the only candidate, or every one held before the
    // clear was sent. Other candidates may or may not be gone.
    function void free_held(int l, logic [31:0] id, ref fragment list[$], input message request,
                            input bit observed);
      foreach (list[i]) begin
        fragment item = list[i];
        int key = 4096 * l + int'(item.l1id[11:0]);
        if (item.hold == HOLD_FREED) continue;
        if ((item.hold == HOLD_HELD && item.t_certain < request.t_sent) || (observed && list.size() == 1))
          item.hold = HOLD_FREED;
        else begin
          item.hold = HOLD_MAYBE;
          key_loose[key] = 1;
        end
        item.t_free_done = request.t_reply;
        if (primary.exists(key) && primary[key] == item) begin
          if (item.hold == HOLD_FREED) primary.delete(key);
          else key_loose[key] = 1;
        end
      end
      // inserts close to this clear may have seen either state of the key
      foreach (fragments[l][i]) begin
        fragment other = fragments[l][i];
        if (other.has_id && other.l1id[11:0] == id[11:0] && other.l1id != id &&
            other.closed && other.t_close > request.t_sent - settle &&
            other.t_close < request.t_reply)
          other.held_slot_allowed = 1;
      end
    endfunction

  endclass

endpackage
