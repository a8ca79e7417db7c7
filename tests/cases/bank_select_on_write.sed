# bank select register loaded on writes as well as reads
s/if (enable && !write) begin/if (enable) begin/
