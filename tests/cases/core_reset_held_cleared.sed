# status crossing whose held word is cleared by the core reset
/if (start) begin/{
N
/held <= source_data/s/if (start) begin/if (rst_core) begin\n      held <= '0;\n    end else if (start) begin/
}
