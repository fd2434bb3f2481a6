/sg13g2_slgcp_1 /,/;/s/\.SCE([^)]*)/.SCE(test_mode)/
