s/(status_pass)/(status_pass_inverted)/g
/^ *output status_pass;/a\  wire status_pass_inverted;
/^endmodule/i\  sg13g2_inv_1 bad_output_inverter (.A(status_pass_inverted), .Y(status_pass));
