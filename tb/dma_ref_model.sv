// Replay engine reference model

// Window count of the design under test, as the RTL takes it
`ifndef DMA_WINDOWS
`define DMA_WINDOWS 3
`endif

package dma_ref_model_pkg;

  localparam int MAX_WINDOWS = 16;
  localparam int WINDOW_SLOTS = 128;
  localparam int BUFFER_LINES = 512;

  // Two banks of equal size, so one bank can be full with half the lines in use
  localparam int BANK_LINES = BUFFER_LINES / 2;

  // Writes taken and not yet issued, in the issue stage and the two-entry input buffer
  localparam int PIPELINE_SLACK = 3;

  // Any sequence further back than this from a window's next sequence is certainly released
  localparam int RELEASED_DISTANCE = WINDOW_SLOTS + PIPELINE_SLACK;

  // A data lane that starts with this mark is stored with the bits it names inverted (see tb/models)
  localparam bit [39:0] ERROR_MARK = 40'hECC0DDBEEF;

  localparam int ACK_DROPPED = 0;
  localparam int ACK_TAKEN = 1;
  localparam int ACK_UNSURE = 2;

  typedef struct {
    bit [63:0]  addr;
    bit [6:0]   len;
    bit [3:0]   window;
    bit [19:0]  tag;
    bit [511:0] data;
    bit [15:0]  seq;
    bit [7:0]   epoch;
    int         failovers;
    bit         acked;
  } write_t;

  // Bits that the memory model inverts when it stores a data lane
  function automatic bit [63:0] lane_flips(bit [63:0] lane);
    bit [63:0] flips;
    flips = '0;
    if (lane[63:24] == ERROR_MARK) begin
      flips[lane[5:0]] = 1'b1;
      if (lane[16])
        flips[lane[13:8]] = ~flips[lane[13:8]];
    end
    return flips;
  endfunction

  class dma_ref_model;

    int         windows;
    int         errors;
    string      first_error;
    bit         verbose;

    write_t     writes[$];

    bit [15:0]  next_seq[MAX_WINDOWS];
    bit [7:0]   epoch[MAX_WINDOWS];
    bit         alternate[MAX_WINDOWS];
    bit [3:0]   generation;
    bit         generation_known;
    int         failovers[MAX_WINDOWS];
    int         accepted[MAX_WINDOWS];

    // unacknowledged writes of each window, in sequence order
    int         open_list[MAX_WINDOWS][$];

    // writes the alternate reader still has to send, in sequence order
    int         replay_list[MAX_WINDOWS][$];

    // writes that may still leave on the primary egress, in acceptance order
    int         primary_list[$];

    bit [63:0]  offset[MAX_WINDOWS];
    bit [63:0]  offset_other[MAX_WINDOWS];
    bit         offset_either[MAX_WINDOWS];

    longint     lines_in;
    longint     lines_primary;
    longint     lines_replayed;
    longint     acks_taken;
    longint     acks_dropped;
    longint     acks_unsure;
    longint     failover_count;
    longint     bad_writes;
    longint     ecc_corrected;
    longint     lines_poisoned;

    function new(int window_count = `DMA_WINDOWS);
      windows = window_count;
      errors = 0;
      first_error = "";
      verbose = 0;
      for (int w = 0; w < MAX_WINDOWS; w++) begin
        offset[w] = '0;
        offset_other[w] = '0;
        offset_either[w] = 0;
      end
      core_reset();
      if (windows < 2 || windows > 10)
        error($sformatf("%0d windows, outside the 2 to 10 that the engine accepts", windows));
    endfunction

    function void error(string text);
      errors++;
      if (first_error == "")
        first_error = text;
      if (errors <= 20)
        $display("[%0t] ERROR model: %s", $realtime, text);
    endfunction

    // Clear the core state, as a core reset does
    function void core_reset();
      generation_known = 0;
      writes.delete();
      primary_list.delete();
      for (int w = 0; w < MAX_WINDOWS; w++) begin
        next_seq[w] = '0;
        epoch[w] = '0;
        alternate[w] = 0;
        failovers[w] = 0;
        accepted[w] = 0;
        open_list[w].delete();
        replay_list[w].delete();
      end
      lines_in = 0;
      lines_primary = 0;
      lines_replayed = 0;
      acks_taken = 0;
      acks_dropped = 0;
      acks_unsure = 0;
      failover_count = 0;
      bad_writes = 0;
      ecc_corrected = 0;
      lines_poisoned = 0;
    endfunction

    // Take the core's generation from STATUS once CORE_READY reads 1, unless lines have shown it
    function void status_generation(bit [3:0] value, string context_text);
      if (generation_known && value != generation)
        error($sformatf("%s: STATUS.GENERATION reads %0d while the lines carry %0d", context_text, value,
                        generation));
      else
        generation = value;
      generation_known = 1;
    endfunction

    // Until STATUS is read after a core reset, the first line shows the generation
    function void line_generation(bit [127:0] header);
      if (!generation_known) begin
        generation = header[124:121];
        generation_known = 1;
      end
    endfunction

    // Core copy of the translation offsets
    function void set_offset(int w, bit [63:0] value);
      offset[w] = value;
      offset_other[w] = value;
      offset_either[w] = 0;
    endfunction

    function void set_offset_either(int w, bit [63:0] first, bit [63:0] second);
      offset[w] = first;
      offset_other[w] = second;
      offset_either[w] = (first != second);
    endfunction

    // Take a failover when the link is sampled low on the primary path
    function bit link_low(int w);
      if (alternate[w])
        return 0;
      alternate[w] = 1;
      epoch[w] = epoch[w] + 8'd1;
      failovers[w]++;
      failover_count++;
      replay_list[w] = open_list[w];
      if (verbose)
        $display("[%0t] model: window %0d fails over, epoch %0d, %0d lines to replay",
                 $realtime, w, epoch[w], replay_list[w].size());
      return 1;
    endfunction

    function void returned(int w);
      if (!alternate[w])
        error($sformatf("window %0d returned while on its primary path", w));
      if (open_list[w].size() != 0)
        error($sformatf("window %0d returned with %0d writes unacknowledged", w, open_list[w].size()));
      if (replay_list[w].size() != 0)
        error($sformatf("window %0d returned with %0d lines not replayed", w, replay_list[w].size()));
      alternate[w] = 0;
      epoch[w] = epoch[w] + 8'd1;
    endfunction

    // Lines the engine must still hold: release is in sequence order from the oldest
    function int held(int w);
      if (open_list[w].size() == 0)
        return 0;
      return 16'(next_seq[w] - writes[open_list[w][0]].seq);
    endfunction

    function int held_total();
      int total = 0;
      for (int w = 0; w < windows; w++)
        total += held(w);
      return total;
    endfunction

    function int open_total();
      int total = 0;
      for (int w = 0; w < windows; w++)
        total += open_list[w].size();
      return total;
    endfunction

    // Record a write taken at the ingress
    function void accept(bit [95:0] header, bit [511:0] data);
      write_t x;
      int w;
      int index;
      lines_in++;
      w = header[75:72];
      if (w >= windows) begin
        bad_writes++;
        return;
      end
      x.addr = header[63:0];
      x.len = header[70:64];
      x.window = header[75:72];
      x.tag = header[95:76];
      x.data = data;
      x.seq = next_seq[w];
      x.epoch = epoch[w];
      x.failovers = failovers[w];
      x.acked = 0;
      next_seq[w] = next_seq[w] + 16'd1;
      accepted[w]++;
      index = writes.size();
      writes.push_back(x);
      open_list[w].push_back(index);
      if (alternate[w])
        replay_list[w].push_back(index);
      else
        primary_list.push_back(index);
      if (open_list[w].size() > WINDOW_SLOTS + PIPELINE_SLACK)
        error($sformatf("window %0d holds %0d unacknowledged writes", w, open_list[w].size()));
      if (open_total() > BUFFER_LINES + PIPELINE_SLACK)
        error($sformatf("engine holds %0d unacknowledged writes", open_total()));
    endfunction

    function bit [127:0] egress_header(int index, bit path, bit [63:0] addr, bit [7:0] line_epoch);
      write_t x;
      bit [127:0] h;
      x = writes[index];
      h = '0;
      h[63:0] = addr;
      h[70:64] = x.len;
      h[71] = path;
      h[75:72] = x.window;
      h[83:76] = line_epoch;
      h[99:84] = x.seq;
      h[119:100] = x.tag;
      h[124:121] = generation;
      return h;
    endfunction

    function string line_text(bit [127:0] header);
      return $sformatf("window %0d seq %0d epoch %0d generation %0d addr %h path %0d", header[75:72],
                       header[99:84], header[83:76], header[124:121], header[63:0], header[71]);
    endfunction

    // A write may miss the primary egress only if its window failed over after it was taken
    function bit may_skip_primary(int index);
      return failovers[writes[index].window] > writes[index].failovers;
    endfunction

    // Check a line taken from the primary egress
    function void check_primary(bit [127:0] header, bit [511:0] data);
      int w;
      int found;
      bit [127:0] expected;
      w = header[75:72];
      line_generation(header);
      found = -1;
      for (int i = 0; i < primary_list.size(); i++) begin
        write_t x;
        x = writes[primary_list[i]];
        if (x.window == w && x.seq == header[99:84]) begin
          found = i;
          break;
        end
        if (!may_skip_primary(primary_list[i])) begin
          error($sformatf("primary egress out of order: expected window %0d seq %0d, got %s",
                          x.window, x.seq, line_text(header)));
          return;
        end
      end
      if (found < 0) begin
        error($sformatf("unexpected line on the primary egress: %s", line_text(header)));
        return;
      end
      expected = egress_header(primary_list[found], 1'b0, writes[primary_list[found]].addr,
                               writes[primary_list[found]].epoch);
      if (header !== expected)
        error($sformatf("primary header %h, expected %h", header, expected));
      if (data !== writes[primary_list[found]].data)
        error($sformatf("primary data differs for %s", line_text(header)));
      for (int i = 0; i <= found; i++)
        void'(primary_list.pop_front());
      lines_primary++;
    endfunction

    // Check a line taken from the alternate egress
    function void check_alternate(bit [127:0] header, bit [511:0] data);
      int w;
      int index;
      bit [127:0] expected;
      bit [127:0] expected_other;
      bit [511:0] data_mask;
      bit         poison;
      int         corrected;
      w = header[75:72];
      lines_replayed++;
      line_generation(header);
      if (w >= windows || replay_list[w].size() == 0) begin
        error($sformatf("unexpected line on the alternate egress: %s", line_text(header)));
        return;
      end
      index = replay_list[w].pop_front();

      // Expect a lane stored with one inverted bit corrected and a lane with two to poison the line
      data_mask = '1;
      poison = 0;
      corrected = 0;
      for (int lane = 0; lane < 8; lane++)
        case ($countones(lane_flips(writes[index].data[64 * lane +: 64])))
          1: corrected++;
          2: begin
            poison = 1;
            data_mask[64 * lane +: 64] = '0;
          end
          default: ;
        endcase
      ecc_corrected += corrected;
      lines_poisoned += poison;

      expected = egress_header(index, 1'b1, writes[index].addr + offset[w], epoch[w]);
      expected_other = egress_header(index, 1'b1, writes[index].addr + offset_other[w], epoch[w]);
      expected[120] = poison;
      expected_other[120] = poison;
      if (header !== expected && !(offset_either[w] && header === expected_other))
        error($sformatf("alternate header %h, expected %h (%s)", header, expected, line_text(expected)));
      if ((data & data_mask) !== (writes[index].data & data_mask))
        error($sformatf("alternate data differs for %s", line_text(header)));
    endfunction

    function void mark_acked(int w, int position);
      int index;
      index = open_list[w][position];
      writes[index].acked = 1;
      open_list[w].delete(position);
      for (int i = 0; i < replay_list[w].size(); i++)
        if (replay_list[w][i] == index) begin
          replay_list[w].delete(i);
          break;
        end
    endfunction

    // Apply an acknowledgment taken on a stream (0 primary, 1 alternate)
    function int ack(int stream, bit [63:0] value);
      int w;
      int result;
      bit [15:0] seq;
      w = value[31:28];
      seq = value[15:0];
      result = ACK_DROPPED;
      if (w < windows && stream == alternate[w] && value[39:32] == epoch[w] && !generation_known) begin
        result = ACK_UNSURE;
      end else if (w < windows && stream == alternate[w] && value[39:32] == epoch[w] &&
                   value[43:40] == generation) begin
        if (value[24] == 1'b0) begin
          bit near = 0;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (value[16 + bit_index]) begin
              bit [15:0] s;
              int distance;
              bit hit = 0;
              s = seq + bit_index[15:0];
              distance = 16'(next_seq[w] - s);
              for (int i = 0; i < open_list[w].size(); i++)
                if (writes[open_list[w][i]].seq == s) begin
                  mark_acked(w, i);
                  hit = 1;
                  break;
                end
              if (hit)
                result = ACK_TAKEN;
              else if (distance >= 1 && distance <= RELEASED_DISTANCE && distance <= accepted[w])
                near = 1;
            end
          end
          if (result != ACK_TAKEN && near)
            result = ACK_UNSURE;
        end else begin
          int flush_distance;
          int first_distance;
          flush_distance = 16'(next_seq[w] - seq);
          first_distance = 0;
          if (open_list[w].size() != 0)
            first_distance = 16'(next_seq[w] - writes[open_list[w][0]].seq);
          if (flush_distance <= first_distance) begin
            result = ACK_TAKEN;
            while (open_list[w].size() != 0 &&
                   16'(next_seq[w] - writes[open_list[w][0]].seq) > flush_distance)
              mark_acked(w, 0);
          end else if (flush_distance <= RELEASED_DISTANCE && flush_distance <= accepted[w]) begin
            result = ACK_UNSURE;
          end
        end
      end
      case (result)
        ACK_TAKEN: acks_taken++;
        ACK_DROPPED: acks_dropped++;
        default: acks_unsure++;
      endcase
      return result;
    endfunction

    // True while a line is still owed on either egress
    function bit lines_owed();
      for (int w = 0; w < windows; w++)
        if (replay_list[w].size() != 0)
          return 1;
      foreach (primary_list[i])
        if (!may_skip_primary(primary_list[i]))
          return 1;
      return 0;
    endfunction

    function void report_owed();
      int shown = 0;
      foreach (primary_list[i])
        if (!may_skip_primary(primary_list[i]) && shown < 5) begin
          error($sformatf("line never left the primary egress: window %0d seq %0d",
                          writes[primary_list[i]].window, writes[primary_list[i]].seq));
          shown++;
        end
      for (int w = 0; w < windows; w++)
        if (replay_list[w].size() != 0)
          error($sformatf("window %0d: %0d lines never replayed, first seq %0d", w,
                          replay_list[w].size(), writes[replay_list[w][0]].seq));
    endfunction

    function bit [31:0] path_bits();
      bit [31:0] bits = '0;
      for (int w = 0; w < windows; w++)
        bits[w] = alternate[w];
      return bits;
    endfunction

  endclass

endpackage
