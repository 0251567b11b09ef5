// L2 partner model: credits, packet storage, fills and the link-down rules.
package frc_l2_pkg;
  import frc_pkg::*;
  import frc_tb_pkg::*;
  import frc_ref_pkg::*;

  typedef logic [L2_W-1:0] beat_t;

  // STORED EVICT PACKET
  class frc_l2_packet;
    int            tile;
    beat_t         beats [$];
    int            expanded_pixels;
    frc_tile_image image;
    longint        index;                     // reference quad count that the packet matched
  endclass

  // ACCEPTED REQUEST AWAITING ITS RESPONSE
  class frc_l2_job;
    logic [1:0] kind;
    int         tile;
    beat_t      beats [$];
    longint     ready_cycle;
    int         sent;
  endclass

  // LOG OF REQUESTS, FOR DIRECTED CHECKS
  typedef struct {
    longint     cycle;
    int         slice;
    logic [1:0] kind;
    int         tile;
    int         count;                        // spill beats of an EVICT or asked by a FILL_SPILL
  } l2_event_t;

  class frc_l2_model;
    // Settings
    int credit_limit = 31;                    // request buffer entries
    int credit_percent = 100;                 // chance per cycle of granting a free entry
    int drain_percent = 100;                  // chance per cycle of emptying an entry
    int latency_min = 0;
    int latency_max = 0;
    bit interleave = 1'b1;                    // beats of different slices' responses may alternate

    // Link state
    bit     link_was_up = 1'b0;
    longint down_cycles = 1;
    longint up_cycle = -1;
    bit     first_credit_seen = 1'b0;
    int     credits_out = 0;                  // granted and not yet used by a beat
    int     buffered = 0;
    int     response_credits = 0;
    int     current_slice = -1;

    // Packets
    beat_t        partial [SLICE_COUNT][$];
    int           partial_tile [SLICE_COUNT];
    int           partial_expected [SLICE_COUNT];
    int           fill_tile [SLICE_COUNT];
    frc_l2_job    jobs [SLICE_COUNT][$];
    frc_l2_packet stored [int];
    frc_ref_model reference;

    // Counts since link up
    int        evicts = 0;
    int        fills = 0;
    int        fill_spills = 0;
    longint    request_beats = 0;
    longint    response_beats = 0;
    longint    total_request_beats = 0;
    int        link_downs = 0;
    int        dropped_jobs = 0;
    int        dropped_partials = 0;
    l2_event_t log [$];
    longint    last_activity = 0;

    function new(frc_ref_model model);
      reference = model;
      foreach (fill_tile[s]) fill_tile[s] = -1;
    endfunction

    function bit idle();
      for (int s = 0; s < SLICE_COUNT; s++)
        if (partial[s].size() != 0 || jobs[s].size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    function int pending_jobs();
      int count = 0;
      for (int s = 0; s < SLICE_COUNT; s++) count += jobs[s].size();
      return count;
    endfunction

    function bit job_partly_sent();
      for (int s = 0; s < SLICE_COUNT; s++)
        if (jobs[s].size() != 0 && jobs[s][0].sent > 0 && jobs[s][0].beats.size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    function bit job_waiting();
      for (int s = 0; s < SLICE_COUNT; s++)
        if (jobs[s].size() != 0 && jobs[s][0].sent == 0) return 1'b1;
      return 1'b0;
    endfunction

    function int longest_partial();
      int longest = 0;
      for (int s = 0; s < SLICE_COUNT; s++)
        if (partial[s].size() > longest) longest = partial[s].size();
      return longest;
    endfunction

    // LINK DOWN: drop everything not complete
    function void link_down();
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (partial[s].size() != 0) dropped_partials++;
        dropped_jobs += jobs[s].size();
        partial[s].delete();
        jobs[s].delete();
        fill_tile[s] = -1;
      end
      stored.delete();
      credits_out = 0;
      buffered = 0;
      response_credits = 0;
      current_slice = -1;
      first_credit_seen = 1'b0;
      evicts = 0;
      fills = 0;
      fill_spills = 0;
      request_beats = 0;
      response_beats = 0;
      link_downs++;
    endfunction

    // ONE CORE CYCLE
    // Called at the falling edge before rising edge n: outputs are the block's since edge n-1,
    // and the returned drives are what L2 presents at edge n.
    function void step(input logic link_up,
                       input logic req_valid, input beat_t req_data, input logic [1:0] req_slice,
                       input logic [KIND_W-1:0] req_kind, input logic [TILE_W-1:0] req_tile,
                       input logic req_last, input logic rsp_credit,
                       output logic req_credit, output logic rsp_valid, output beat_t rsp_data,
                       output logic [1:0] rsp_slice);
      bit first_cycle;
      req_credit = 1'b0;
      rsp_valid = 1'b0;
      rsp_data = '0;
      rsp_slice = '0;

      // The block may still present a beat or a credit in the first cycle with the link down.
      if (link_up !== 1'b1) begin
        if (!link_was_up && down_cycles > 0) begin
          if (req_valid === 1'b1) fail("L2 request beat in the second or a later cycle with l2_link_up low");
          if (rsp_credit === 1'b1) fail("L2 response credit in the second or a later cycle with l2_link_up low");
        end
        if (link_was_up) link_down();
        down_cycles = link_was_up ? 0 : down_cycles + 1;
        link_was_up = 1'b0;
        return;
      end
      first_cycle = !link_was_up;
      if (first_cycle) up_cycle = cycle;
      link_was_up = 1'b1;

      // Request beat
      if (req_valid === 1'b1) begin
        if (credits_out == 0)
          fail("L2 request beat without a request credit");
        else
          credits_out--;
        buffered++;
        request_beats++;
        total_request_beats++;
        last_activity = cycle;
        take_beat(req_data, req_slice, req_kind, req_tile, req_last);
      end else if (req_valid !== 1'b0) begin
        fail("l2_req_valid unknown while l2_link_up is high");
      end

      // Response credit
      if (rsp_credit === 1'b1) begin
        if (!first_credit_seen && cycle != up_cycle + 1)
          fail($sformatf("first response credit %0d cycles after l2_link_up rose, expected 1", cycle - up_cycle));
        first_credit_seen = 1'b1;
        response_credits++;
        if (response_credits > 1)
          fail($sformatf("L2 holds %0d response credits; the block has one response register", response_credits));
      end else if (rsp_credit !== 1'b0) begin
        fail("l2_rsp_credit unknown while l2_link_up is high");
      end

      // Drain and grant
      if (buffered > 0 && $urandom_range(99) < drain_percent) buffered--;
      if (credits_out + buffered < credit_limit && $urandom_range(99) < credit_percent) begin
        req_credit = 1'b1;
        credits_out++;
      end

      // Response beat
      if (response_credits > 0) begin
        int slice = pick_slice();
        if (slice >= 0) begin
          frc_l2_job job = jobs[slice][0];
          rsp_valid = 1'b1;
          rsp_data = job.beats.pop_front();
          rsp_slice = slice[1:0];
          job.sent++;
          response_credits--;
          response_beats++;
          last_activity = cycle;
          current_slice = slice;
          if (job.beats.size() == 0) begin
            void'(jobs[slice].pop_front());
            current_slice = -1;
          end
        end
      end
    endfunction

    function int pick_slice();
      int ready [$];
      if (!interleave && current_slice >= 0) return current_slice;
      for (int s = 0; s < SLICE_COUNT; s++)
        if (jobs[s].size() != 0 && jobs[s][0].ready_cycle <= cycle) ready.push_back(s);
      if (ready.size() == 0) return -1;
      return ready[$urandom_range(ready.size() - 1)];
    endfunction

    function void add_job(int slice, logic [1:0] kind, int tile, beat_t beats [$]);
      frc_l2_job job = new();
      job.kind = kind;
      job.tile = tile;
      job.beats = beats;
      job.sent = 0;
      job.ready_cycle = cycle + ((latency_max > latency_min) ? $urandom_range(latency_max, latency_min) : latency_min);
      if (jobs[slice].size() != 0 && jobs[slice][$].ready_cycle > job.ready_cycle)
        job.ready_cycle = jobs[slice][$].ready_cycle;
      jobs[slice].push_back(job);
    endfunction

    // REQUEST PACKETS
    function void take_beat(beat_t data, logic [1:0] slice, logic [KIND_W-1:0] kind,
                            logic [TILE_W-1:0] tile, logic last);
      l2_event_t entry;
      if ($isunknown({slice, kind, tile, last})) begin
        fail($sformatf("L2 request beat with unknown sideband slice %b kind %b tile %b last %b", slice, kind, tile, last));
        return;
      end
      if (slice_of(tile) != slice)
        fail($sformatf("L2 request for tile %0d carries slice %0d, the tile steers to slice %0d", tile, slice, slice_of(tile)));

      // Evict beats
      if (partial[slice].size() != 0 || kind == KIND_EVICT) begin
        if (kind != KIND_EVICT) begin
          fail($sformatf("slice %0d sent kind %0d inside an EVICT packet after %0d beats", slice, kind, partial[slice].size()));
          partial[slice].delete();
          return;
        end
        if (partial[slice].size() == 0) begin
          partial_tile[slice] = tile;
          partial_expected[slice] = -1;
        end else if (tile != partial_tile[slice]) begin
          fail($sformatf("slice %0d EVICT beat %0d for tile %0d inside the packet of tile %0d",
                         slice, partial[slice].size(), tile, partial_tile[slice]));
        end
        partial[slice].push_back(data);
        if (partial[slice].size() == FRAG_BEATS + PTR_BEATS)
          partial_expected[slice] = FRAG_BEATS + PTR_BEATS + ceil_half(count_expanded(partial[slice]));
        if (partial_expected[slice] > 0 && partial[slice].size() == partial_expected[slice]) begin
          if (!last)
            fail($sformatf("slice %0d EVICT of tile %0d: beat %0d is the packet's last but l2_req_last is low",
                           slice, tile, partial[slice].size() - 1));
          finish_evict(slice);
        end else if (last) begin
          fail($sformatf("slice %0d EVICT of tile %0d: l2_req_last on beat %0d, the packet has %0d beats",
                         slice, tile, partial[slice].size() - 1, partial_expected[slice]));
          partial[slice].delete();
        end
        return;
      end

      // Single-beat requests
      if (!last)
        fail($sformatf("slice %0d single-beat request kind %0d without l2_req_last", slice, kind));
      entry.cycle = cycle;
      entry.slice = slice;
      entry.kind = kind;
      entry.tile = tile;
      entry.count = 0;
      if (kind == KIND_FILL) begin
        beat_t beats [$];
        fills++;
        if (!stored.exists(tile)) begin
          fail($sformatf("slice %0d FILL of tile %0d, which L2 has not stored since l2_link_up rose", slice, tile));
          beats = {};
          for (int b = 0; b < FRAG_BEATS + PTR_BEATS; b++) beats.push_back('0);
        end else begin
          for (int b = 0; b < FRAG_BEATS + PTR_BEATS; b++) beats.push_back(stored[tile].beats[b]);
        end
        fill_tile[slice] = tile;
        add_job(slice, kind, tile, beats);
      end else if (kind == KIND_FILL_SPILL) begin
        beat_t beats [$];
        int asked = data[6:0];
        int expected;
        fill_spills++;
        entry.count = asked;
        if (fill_tile[slice] != tile)
          fail($sformatf("slice %0d FILL_SPILL of tile %0d, its last FILL was of tile %0d", slice, tile, fill_tile[slice]));
        if (!stored.exists(tile)) begin
          fail($sformatf("slice %0d FILL_SPILL of tile %0d, which L2 has not stored", slice, tile));
        end else begin
          expected = ceil_half(stored[tile].expanded_pixels);
          if (asked != expected || expected == 0)
            fail($sformatf("slice %0d FILL_SPILL of tile %0d asks %0d beats, the stored packet has %0d",
                           slice, tile, asked, expected));
          for (int b = 0; b < expected; b++)
            beats.push_back(stored[tile].beats[FRAG_BEATS + PTR_BEATS + b]);
        end
        fill_tile[slice] = -1;
        if (beats.size() != 0) add_job(slice, kind, tile, beats);
      end else begin
        fail($sformatf("slice %0d request of unknown kind %0d", slice, kind));
      end
      log.push_back(entry);
      if (trace) note($sformatf("L2 request slice %0d kind %0d tile %0d count %0d", slice, kind, tile, entry.count));
    endfunction

    function int count_expanded(beat_t beats [$]);
      int count = 0;
      for (int q = 0; q < QUADS_PER_TILE; q++)
        for (int p = 0; p < PIXELS; p++)
          if (beats[FRAG_BEATS + q / 4][((q % 4) * 4 + p) * PTR_W + PW_EXPANDED]) count++;
      return count;
    endfunction

    function void finish_evict(int slice);
      frc_l2_packet packet = new();
      l2_event_t entry;
      packet.tile = partial_tile[slice];
      packet.beats = partial[slice];
      packet.expanded_pixels = count_expanded(packet.beats);
      packet.image = decode(packet, slice);
      partial[slice].delete();
      evicts++;
      entry.cycle = cycle;
      entry.slice = slice;
      entry.kind = KIND_EVICT;
      entry.tile = packet.tile;
      entry.count = ceil_half(packet.expanded_pixels);
      log.push_back(entry);
      if (trace) note($sformatf("L2 EVICT slice %0d tile %0d spill beats %0d", slice, packet.tile, entry.count));

      // Against the reference: the packet must hold some prefix of the tile's quads
      packet.index = reference.match(packet.tile, packet.image, stored.exists(packet.tile) ? stored[packet.tile].index : 0);
      if (packet.index < 0)
        fail($sformatf("slice %0d EVICT of tile %0d matches the tile after none of its first 0 to %0d quads%s",
                       slice, packet.tile, reference.count(packet.tile), reference.closest(packet.tile, packet.image)));
      else
        reference.confirm(packet.tile, packet.index);
      stored[packet.tile] = packet;
    endfunction

    // DECODE AND PACKET INVARIANTS
    function frc_tile_image decode(frc_l2_packet packet, int slice);
      frc_tile_image image = new(0);
      int spill_index = 0;
      string where;
      for (int q = 0; q < QUADS_PER_TILE; q++)
        for (int p = 0; p < PIXELS; p++) begin
          logic [PTR_W-1:0] word = packet.beats[FRAG_BEATS + q / 4][((q % 4) * 4 + p) * PTR_W +: PTR_W];
          logic [FRAG_W-1:0] row = packet.beats[q][p * FRAG_W +: FRAG_W];
          logic [SLOTS-1:0] valid = word[PW_VALID_LSB +: SLOTS];
          where = $sformatf("slice %0d EVICT of tile %0d quad %0d pixel %0d", slice, packet.tile, q, p);
          if ($isunknown(word)) fail({where, ": pointer word unknown"});
          if (word[31:27] != 0) fail($sformatf("%s: pointer word bits 31:27 are %b", where, word[31:27]));
          if (word[PW_EXPANDED] && word[19:0] != 0)
            fail($sformatf("%s: expanded pixel with pointers and slot valid %h, expected zero", where, word[19:0]));
          if (!word[PW_EXPANDED] && word[PW_SPILL_LSB +: SPILL_ROW_W] != 0)
            fail($sformatf("%s: pixel not expanded with spill row %0d, expected zero", where, word[PW_SPILL_LSB +: SPILL_ROW_W]));
          image.expanded[q * PIXELS + p] = word[PW_EXPANDED];
          if (word[PW_EXPANDED]) begin
            logic [L2_W-1:0] beat = packet.beats[FRAG_BEATS + PTR_BEATS + spill_index / 2];
            logic [PIXEL_DATA_W-1:0] colors = beat[(spill_index % 2) * PIXEL_DATA_W +: PIXEL_DATA_W];
            for (int s = 0; s < SAMPLES; s++)
              image.color[q * MASK_W + p * SAMPLES + s] = colors[s * COLOR_W +: COLOR_W];
            spill_index++;
          end else begin
            logic [SLOTS-1:0] referenced = '0;
            for (int s = 0; s < SAMPLES; s++) begin
              int slot = word[2 * s +: 2];
              referenced[slot] = 1'b1;
              image.color[q * MASK_W + p * SAMPLES + s] = row[slot * COLOR_W +: COLOR_W];
            end
            if (valid != referenced)
              fail($sformatf("%s: slot valid %b, referenced slots %b", where, valid, referenced));
            for (int i = 0; i < SLOTS; i++)
              for (int j = i + 1; j < SLOTS; j++)
                if (valid[i] && valid[j] && row[i * COLOR_W +: COLOR_W] == row[j * COLOR_W +: COLOR_W])
                  fail($sformatf("%s: valid slots %0d and %0d hold the same color %08h", where, i, j, row[i * COLOR_W +: COLOR_W]));
            if ($isunknown(row & {{COLOR_W{valid[3]}}, {COLOR_W{valid[2]}}, {COLOR_W{valid[1]}}, {COLOR_W{valid[0]}}}))
              fail({where, ": a valid slot holds an unknown color"});
          end
        end
      if (spill_index % 2 == 1 && packet.beats[$][L2_W-1:PIXEL_DATA_W] != 0)
        fail($sformatf("slice %0d EVICT of tile %0d: upper half of the last spill beat is not zero", slice, packet.tile));
      return image;
    endfunction

    // FULL CHECK OF L2 AGAINST THE REFERENCE
    // Each tile must hold at least its first minimum quads; exact means every accepted quad.
    function int check_contents(bit exact, longint minimum [int]);
      int checked = 0;
      foreach (reference.tiles[tile]) begin
        longint needed = exact ? reference.count(tile) : (minimum.exists(tile) ? minimum[tile] : 0);
        if (needed == 0) continue;
        if (!stored.exists(tile)) begin
          fail($sformatf("tile %0d has %0d quads but L2 holds no packet of it", tile, reference.count(tile)));
          continue;
        end
        checked++;
        if (exact) begin
          frc_tile_image expected = reference.image(tile);
          if (!expected.same(stored[tile].image))
            fail($sformatf("L2 tile %0d differs from the reference after all %0d quads: %s",
                           tile, reference.count(tile), expected.difference(stored[tile].image)));
        end else if (reference.match(tile, stored[tile].image, needed) < 0) begin
          fail($sformatf("L2 tile %0d lacks quads accepted before the flush (needs the first %0d of %0d): %s",
                         tile, needed, reference.count(tile),
                         reference.image(tile).difference(stored[tile].image)));
        end
      end
      foreach (stored[tile])
        if (!reference.tiles.exists(tile)) begin
          frc_tile_image expected = reference.image(tile);
          if (!expected.same(stored[tile].image))
            fail($sformatf("L2 tile %0d was never written but differs from the clear color: %s",
                           tile, expected.difference(stored[tile].image)));
        end
      return checked;
    endfunction
  endclass

endpackage
