// Reference model: every sample color of every tile, applied in acceptance order.
package frc_ref_pkg;
  import frc_pkg::*;
  import frc_tb_pkg::*;

  typedef logic [COLOR_W-1:0] color_t;

  // ONE TILE: EVERY SAMPLE'S COLOR AND EVERY PIXEL'S EXPANDED FLAG
  // Sample index is quad*32 + pixel*8 + sample, pixel index quad*4 + pixel.
  class frc_tile_image;
    color_t color [QUADS_PER_TILE * MASK_W];
    bit     expanded [QUADS_PER_TILE * PIXELS];

    function new(color_t clear_color);
      foreach (color[i]) color[i] = clear_color;
      foreach (expanded[i]) expanded[i] = 1'b0;
    endfunction

    function frc_tile_image copy();
      frc_tile_image image = new(0);
      image.color = color;
      image.expanded = expanded;
      return image;
    endfunction

    // Returns the number of pixels that this quad expands.
    function int apply(quad_t q);
      int newly = 0;
      for (int p = 0; p < PIXELS; p++) begin
        int base = q.quad * MASK_W + p * SAMPLES;
        for (int s = 0; s < SAMPLES; s++)
          if (q.mask[p * SAMPLES + s])
            color[base + s] = q.data[p * PIXEL_DATA_W + s * COLOR_W +: COLOR_W];
        if (!expanded[q.quad * PIXELS + p] && distinct(base) > SLOTS) begin
          expanded[q.quad * PIXELS + p] = 1'b1;
          newly++;
        end
      end
      return newly;
    endfunction

    function int distinct(int base);
      int count = 0;
      for (int s = 0; s < SAMPLES; s++) begin
        bit seen = 1'b0;
        for (int t = 0; t < s; t++)
          if (color[base + t] == color[base + s]) seen = 1'b1;
        if (!seen) count++;
      end
      return count;
    endfunction

    function bit same(frc_tile_image other);
      return color == other.color && expanded == other.expanded;
    endfunction

    // First difference, for the error message
    function string difference(frc_tile_image seen);
      for (int i = 0; i < QUADS_PER_TILE * MASK_W; i++)
        if (color[i] != seen.color[i])
          return $sformatf("quad %0d pixel %0d sample %0d: expected %08h, seen %08h",
                           i / 32, (i / 8) % 4, i % 8, color[i], seen.color[i]);
      for (int i = 0; i < QUADS_PER_TILE * PIXELS; i++)
        if (expanded[i] != seen.expanded[i])
          return $sformatf("quad %0d pixel %0d: expanded expected %0d, seen %0d (%0d distinct colors)",
                           i / 4, i % 4, expanded[i], seen.expanded[i], distinct(i * SAMPLES));
      return "none";
    endfunction
  endclass

  // QUADS OF ONE TILE NOT YET SEEN IN AN EVICT PACKET
  class frc_tile_history;
    frc_tile_image base;
    frc_tile_image current;
    quad_t         pending [$];
    longint        base_count;

    function new(color_t clear_color);
      base = new(clear_color);
      current = new(clear_color);
      base_count = 0;
    endfunction

    function longint count();
      return base_count + pending.size();
    endfunction

    function void fold(int quads);
      for (int i = 0; i < quads; i++) begin
        void'(base.apply(pending.pop_front()));
        base_count++;
      end
    endfunction
  endclass

  // REFERENCE MODEL
  // A tile's quads apply in export acceptance order, link 0 first within a cycle.
  class frc_ref_model;
    color_t          clear_color;
    frc_tile_history tiles [int];
    longint          quads;
    longint          expansions;
    int              window = 64;             // never fewer than the quads one tile can have in flight

    function new();
      reset(0);
    endfunction

    function void reset(color_t clear);
      clear_color = clear;
      tiles.delete();
      quads = 0;
      expansions = 0;
    endfunction

    function void apply(quad_t q);
      frc_tile_history history;
      if (!tiles.exists(q.tile))
        tiles[q.tile] = new(clear_color);
      history = tiles[q.tile];
      expansions += history.current.apply(q);
      history.pending.push_back(q);
      if (history.pending.size() > window)
        history.fold(history.pending.size() - window);
      quads++;
    endfunction

    function longint count(int tile);
      return tiles.exists(tile) ? tiles[tile].count() : 0;
    endfunction

    function frc_tile_image image(int tile);
      if (tiles.exists(tile))
        return tiles[tile].current;
      begin
        frc_tile_image clear_image = new(clear_color);
        return clear_image;
      end
    endfunction

    // Smallest count of the tile's quads, at least minimum, after which the tile equals seen; -1 if none.
    function longint match(int tile, frc_tile_image seen, longint minimum);
      frc_tile_history history;
      frc_tile_image image;
      if (!tiles.exists(tile)) begin
        frc_tile_image clear_image = new(clear_color);
        return (minimum <= 0 && clear_image.same(seen)) ? 0 : -1;
      end
      history = tiles[tile];
      image = history.base.copy();
      for (int k = 0; k <= history.pending.size(); k++) begin
        if (k > 0)
          void'(image.apply(history.pending[k - 1]));
        if (history.base_count + k >= minimum && image.same(seen))
          return history.base_count + k;
      end
      return -1;
    endfunction

    // Prefix of the tile's quads that the seen image is closest to, for the error message
    function string closest(int tile, frc_tile_image seen);
      frc_tile_history history;
      frc_tile_image image;
      int best = -1;
      int best_count = 1 << 30;
      string text = "";
      if (!tiles.exists(tile)) return "tile never written";
      history = tiles[tile];
      image = history.base.copy();
      for (int k = 0; k <= history.pending.size(); k++) begin
        int count = 0;
        if (k > 0) void'(image.apply(history.pending[k - 1]));
        for (int i = 0; i < QUADS_PER_TILE * MASK_W; i++) if (image.color[i] != seen.color[i]) count++;
        for (int i = 0; i < QUADS_PER_TILE * PIXELS; i++) if (image.expanded[i] != seen.expanded[i]) count++;
        if (count < best_count) begin
          best_count = count;
          best = k;
          text = image.difference(seen);
        end
      end
      if (best > 0) begin
        quad_t q = history.pending[best - 1];
        text = $sformatf("%s; the closest is after quad %0d of the tile (quad %0d mask %08h), %0d samples or flags differ, first %s",
                         "", history.base_count + best, q.quad, q.mask, best_count, text);
      end else begin
        text = $sformatf("; the closest is after quad %0d of the tile, %0d samples or flags differ, first %s",
                         history.base_count, best_count, text);
      end
      return text;
    endfunction

    // Quads up to index are in L2, so later packets of the tile start from there.
    function void confirm(int tile, longint index);
      frc_tile_history history;
      if (!tiles.exists(tile)) return;
      history = tiles[tile];
      if (index > history.base_count)
        history.fold(int'(index - history.base_count));
    endfunction
  endclass

endpackage
