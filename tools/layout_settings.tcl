# laypnr: no buffers against crosstalk on resets, SRAM inputs and wires over the SRAMs, which no
# limit of the project asks for
set_signoff_parts -noise_cures 0
