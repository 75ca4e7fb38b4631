// Grant to first W beat monitor

module fsync_latency_monitor #(
  parameter int CREDITS = 4,
  parameter int BEATS = 8,
  parameter int BINS = 32
) (
  input logic clk,
  input logic rst_n,
  input logic write_grant,
  input logic credit_available,
  input logic mem_wvalid,
  input logic mem_wready,
  input logic mem_wlast
);

  typedef struct {
    longint cycle;
    realtime time_ns;
    bit     credit_free;
    bit     held;
  } grant_t;

  grant_t  pending [$];
  longint  cycle;
  longint  beats_granted;
  longint  beats_accepted;
  bit      in_burst;
  int      burst_beats;
  int      limit;

  longint  grants;
  longint  judged;
  longint  no_credit;
  longint  held;
  longint  over_limit;
  longint  reset_dropped;
  longint  errors;
  longint  histogram [BINS];
  longint  other_histogram [BINS];
  int      worst;
  realtime worst_ns;

  initial begin
    if (!$value$plusargs("latency_limit=%d", limit)) begin
      limit = 5;
    end
    cycle = 0;
    grants = 0;
    judged = 0;
    no_credit = 0;
    held = 0;
    over_limit = 0;
    reset_dropped = 0;
    errors = 0;
    worst = -1;
    worst_ns = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      histogram[bin] = 0;
      other_histogram[bin] = 0;
    end
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 10) begin
      $display("LATENCY ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void record(grant_t grant, int latency);
    int bin;

    bin = latency < BINS ? latency : BINS - 1;
    if (!grant.credit_free || grant.held) begin
      other_histogram[bin]++;
      return;
    end
    judged++;
    histogram[bin]++;
    if (latency > worst) begin
      worst = latency;
      worst_ns = grant.time_ns;
    end
    if (latency > limit) begin
      over_limit++;
      if (over_limit <= 10) begin
        $display("LATENCY OVER grant at %0.1f ns, first beat %0d cycles later", grant.time_ns, latency);
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_dropped += pending.size();
      pending.delete();
      beats_granted = 0;
      beats_accepted = 0;
      in_burst = 0;
      burst_beats = 0;
    end else begin
      cycle++;

      // Take the grant, with the credit state seen at the port
      // Every beat of the earlier bursts has left staging by the grant cycle, so the beats not yet
      // accepted at the port are exactly the W buffer's used credits.
      if (write_grant) begin
        grant_t grant;

        grant.cycle = cycle;
        grant.time_ns = $realtime;
        grant.credit_free = (beats_granted - beats_accepted) < longint'(CREDITS);
        grant.held = 0;
        if (grant.credit_free != credit_available) begin
          error($sformatf("%0d beats unaccepted at the grant but credit_available is %0b",
                          beats_granted - beats_accepted, credit_available));
        end
        grants++;
        if (!grant.credit_free) begin
          no_credit++;
        end
        pending.push_back(grant);
        beats_granted += BEATS;
      end

      // Pair a first beat with the oldest open grant
      if (mem_wvalid && !in_burst) begin
        if (pending.size() == 0) begin
          error("first W beat without a write grant");
        end else begin
          grant_t grant;

          grant = pending.pop_front();
          if (grant.credit_free && grant.held) begin
            held++;
          end
          record(grant, int'(cycle - grant.cycle));
        end
        in_burst = 1;
        burst_beats = 0;
      end

      // Mark grants whose beats the port held back
      if (mem_wvalid && !mem_wready) begin
        foreach (pending[index]) begin
          pending[index].held = 1;
        end
      end

      // Count beats and find the burst end
      if (mem_wvalid && mem_wready) begin
        beats_accepted++;
        burst_beats++;
        if (mem_wlast != (burst_beats == BEATS)) begin
          error($sformatf("mem_wlast is %0b on beat %0d of a burst", mem_wlast, burst_beats));
        end
        if (mem_wlast) begin
          in_burst = 0;
        end
      end
    end
  end

  // Summary for scripts/w_latency.sh
  final begin
    string line;

    foreach (pending[index]) begin
      if (pending[index].credit_free && !pending[index].held && (cycle - pending[index].cycle) > longint'(limit)) begin
        error($sformatf("grant at %0.1f ns has no first beat after %0d cycles", pending[index].time_ns,
                        cycle - pending[index].cycle));
      end
    end
    $display("LATENCY grants %0d judged %0d no_credit %0d held %0d open %0d reset %0d", grants, judged, no_credit, held,
             pending.size(), reset_dropped);
    line = "LATENCY histogram";
    for (int bin = 0; bin < BINS; bin++) begin
      if (histogram[bin] != 0) begin
        line = {line, $sformatf(" %0d:%0d", bin, histogram[bin])};
      end
    end
    $display("%s", line);
    line = "LATENCY unjudged";
    for (int bin = 0; bin < BINS; bin++) begin
      if (other_histogram[bin] != 0) begin
        line = {line, $sformatf(" %0d:%0d", bin, other_histogram[bin])};
      end
    end
    $display("%s", line);
    $display("LATENCY worst %0d at %0.1f ns limit %0d over %0d errors %0d", worst, worst_ns, limit, over_limit, errors);
  end

endmodule
