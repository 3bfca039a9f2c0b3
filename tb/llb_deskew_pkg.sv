`timescale 1ns/1ps

package llb_deskew_pkg;
  import llb_ref_pkg::*;

  // Receiver alignment: each lane drops words until it holds a marker that
  // follows a non-marker, and the four lanes are then read together.
  class llb_deskew_model;
    int          depth;
    logic [35:0] lane_fifo[4][$];
    bit          held[4];
    bit          previous_marker[4];
    bit          locked;
    int          rows_since_marker;

    function new(int depth);
      this.depth = depth;
      reset();
    endfunction

    // A lane starts as if it had just seen a marker, so a stream of markers
    // already running at reset never gives a lock.
    function void reset();
      for (int lane = 0; lane < 4; lane++) begin
        lane_fifo[lane].delete();
        held[lane]            = 0;
        previous_marker[lane] = 1;
      end
      locked            = 0;
      rows_since_marker = 0;
    endfunction

    function void drop_lock();
      locked = 0;
      for (int lane = 0; lane < 4; lane++)
        held[lane] = 0;
    endfunction

    // One PHY cycle. Returns 1 with a row once locked and all lanes have a
    // word; lost is set when lock is lost in this cycle.
    function bit step(logic [3:0] valid, logic [127:0] data, logic [15:0] ctrl,
                      output logic [127:0] row_data, output logic [15:0] row_ctrl, output bit lost);
      int markers;
      bit all_held;
      bit all_ready;
      lost     = 0;
      row_data = '0;
      row_ctrl = '0;

      for (int lane = 0; lane < 4; lane++)
        if (valid[lane])
          lane_fifo[lane].push_back({ctrl[4*lane +: 4], data[32*lane +: 32]});

      // search
      if (!locked) begin
        for (int lane = 0; lane < 4; lane++) begin
          while (!held[lane] && lane_fifo[lane].size() > 0) begin
            if (is_lane_marker(lane_fifo[lane][0]) && !previous_marker[lane])
              held[lane] = 1;
            else begin
              previous_marker[lane] = is_lane_marker(lane_fifo[lane][0]);
              void'(lane_fifo[lane].pop_front());
            end
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (held[lane] && lane_fifo[lane].size() >= depth) begin
            for (int other = 0; other < 4; other++) begin
              if (held[other]) begin
                previous_marker[other] = 1;
                void'(lane_fifo[other].pop_front());
              end
              held[other] = 0;
            end
            return 0;
          end
        end
        all_held = 1;
        for (int lane = 0; lane < 4; lane++)
          all_held &= held[lane];
        if (all_held) begin
          locked            = 1;
          rows_since_marker = 0;
        end
      end
      if (!locked)
        return 0;

      // aligned read
      all_ready = 1;
      for (int lane = 0; lane < 4; lane++)
        all_ready &= lane_fifo[lane].size() > 0;
      if (!all_ready)
        return 0;
      markers = 0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [35:0] word;
        word = lane_fifo[lane].pop_front();
        row_data[32*lane +: 32] = word[31:0];
        row_ctrl[4*lane +: 4]   = word[35:32];
        previous_marker[lane]   = is_lane_marker(word);
        markers += is_lane_marker(word);
      end
      if (markers != 0 && markers != 4) begin
        drop_lock();
        lost = 1;
        return 0;
      end
      if (markers == 4)
        rows_since_marker = 0;
      else begin
        rows_since_marker++;
        if (rows_since_marker >= LOCK_TIMEOUT_ROWS) begin
          drop_lock();
          lost = 1;
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
