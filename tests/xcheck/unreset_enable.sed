/if (!rst_n) begin/{n;/^ *state *<= IDLE;$/d}
