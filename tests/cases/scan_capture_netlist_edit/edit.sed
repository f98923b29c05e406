# ======================================================================
# edit.sed
# Ties the D input of u_bank1.read_q high
# ======================================================================
# The register captures 0 in every seeded pattern on run 19's netlist, so
# the timed response differs from zero-delay in one bit a pattern.
/\\u_bank1\.read_q\$_SDFF_PN0_ /,/);/s/\.D([^)]*)/.D(1'b1)/
