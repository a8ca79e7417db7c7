# status crossing whose held word also loads while the core reset is high, as under a clock gate enabled by the reset
/if (start) begin/{
N
/held <= source_data/s/if (start) begin/if (start || rst_core) begin/
}
