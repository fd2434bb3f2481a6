0,/crc_nonzero <= 1'b0;/s//crc_nonzero <= 1'bx;/
