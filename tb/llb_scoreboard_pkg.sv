`timescale 1ns/1ps

package llb_scoreboard_pkg;
  import llb_ref_pkg::*;

  // Packets of one direction, in order per class. A packet marked may_lose
  // was in flight at a restart, so it may be missing or cut, but never joined.
  class llb_stream;
    string     name;
    llb_packet pending[2][$];
    int        issued[2];
    int        delivered[2];
    int        lost[2];
    int        cut[2];
    longint    delivered_bytes;

    function new(string name);
      this.name = name;
    endfunction

    function void issue(llb_packet packet);
      pending[packet.cls].push_back(packet);
      issued[packet.cls]++;
    endfunction

    function void mark_may_lose();
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < pending[c].size(); i++)
          pending[c][i].may_lose = 1;
    endfunction

    function int first_difference(byte unsigned got[$], byte unsigned want[$]);
      for (int i = 0; i < got.size(); i++)
        if (i >= want.size() || got[i] != want[i])
          return i;
      return got.size() == want.size() ? -1 : got.size();
    endfunction

    // A cut packet must be a prefix of a packet that may be lost.
    function void deliver(bit cls, byte unsigned bytes[$], bit was_cut);
      while (pending[cls].size() > 0) begin
        llb_packet head;
        bit        match;
        head  = pending[cls][0];
        match = bytes.size() <= head.bytes.size();
        for (int i = 0; match && i < bytes.size(); i++)
          match = bytes[i] == head.bytes[i];
        if (!was_cut)
          match &= bytes.size() == head.bytes.size();
        if (match) begin
          void'(pending[cls].pop_front());
          if (was_cut) begin
            cut[cls]++;
            if (!head.may_lose)
              fail($sformatf("%s class %0d packet %0d cut short after %0d of %0d bytes without a restart",
                             name, cls, head.id, bytes.size(), head.bytes.size()));
          end else begin
            delivered[cls]++;
            delivered_bytes += bytes.size();
          end
          return;
        end
        if (head.may_lose) begin
          void'(pending[cls].pop_front());
          lost[cls]++;
          continue;
        end
        fail($sformatf("%s class %0d: got %0d bytes %s%s, expected packet %0d of %0d bytes %s (first difference at byte %0d)",
                       name, cls, bytes.size(), bytes_text(bytes), was_cut ? " (cut)" : "",
                       head.id, head.bytes.size(), bytes_text(head.bytes), first_difference(bytes, head.bytes)));
        void'(pending[cls].pop_front());
        return;
      end
      fail($sformatf("%s class %0d: unexpected packet of %0d bytes %s%s",
                     name, cls, bytes.size(), bytes_text(bytes), was_cut ? " (cut)" : ""));
    endfunction

    function int owed(int cls);
      int count;
      count = 0;
      for (int i = 0; i < pending[cls].size(); i++)
        count += !pending[cls][i].may_lose;
      return count;
    endfunction

    function void final_check();
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < pending[c].size(); i++) begin
          if (!pending[c][i].may_lose) begin
            fail($sformatf("%s class %0d packet %0d (%0d bytes) never arrived",
                           name, c, pending[c][i].id, pending[c][i].bytes.size()));
            break;
          end
        end
        note($sformatf("%s class %0d: %0d issued, %0d delivered, %0d cut, %0d lost to restarts, %0d in flight",
                       name, c, issued[c], delivered[c], cut[c], lost[c], pending[c].size()));
      end
    endfunction
  endclass

endpackage
