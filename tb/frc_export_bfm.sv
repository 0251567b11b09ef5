// Export-link drivers that queue quads and present them on exp0_ and exp1_.
package frc_export_pkg;
  import frc_pkg::*;
  import frc_tb_pkg::*;

  // ONE EXPORT LINK
  // A quad stays on the link, unchanged, from valid until the edge that takes it.
  class frc_export_link;
    int     link;
    quad_t  queue [$];
    int     gaps [$];                         // idle cycles before each queued quad
    bit     valid = 1'b0;
    quad_t  current;
    int     idle = 0;
    bit     taken = 1'b0;                     // the current quad goes at the coming edge
    longint accepted = 0;
    longint last_accept_cycle = -1;

    function new(int number);
      link = number;
      current = '0;
    endfunction

    function void push(quad_t q, int gap = 0);
      queue.push_back(q);
      gaps.push_back(gap);
    endfunction

    function bit empty();
      return !valid && queue.size() == 0;
    endfunction

    function void flush_queue();
      queue.delete();
      gaps.delete();
    endfunction

    // Called at each falling edge with the block's ready for the coming edge.
    function bit step(logic ready, output bit valid_out, output quad_t current_out);
      if (taken) begin
        valid = 1'b0;
        taken = 1'b0;
      end
      if (!valid && queue.size() != 0) begin
        if (gaps[0] > 0) begin
          gaps[0]--;
        end else begin
          current = queue.pop_front();
          void'(gaps.pop_front());
          valid = 1'b1;
        end
      end
      if (valid && $isunknown(ready))
        fail($sformatf("exp%0d_ready unknown while valid is high", link));
      taken = valid && ready === 1'b1;
      if (taken) begin
        accepted++;
        last_accept_cycle = cycle;
      end
      valid_out = valid;
      current_out = current;
      return taken;
    endfunction
  endclass

endpackage
