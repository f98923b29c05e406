# ======================================================================
# timed_setup.sh
# Inputs, netlist and delays for the timed netlist runs
# ======================================================================
# Sourced from the project root by scripts/timed_reset.sh and
# scripts/scan_shift_timed.sh, which set database, spef, work, sdc, fail
# and, for the scan run, chains first. kit and start stay set for their
# testbench compile.

corner="${TIMED_CORNER:-slow}"
select="${TIMED_SELECT:-min}"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

# Tools and inputs
for tool in openroad python3 iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
rm -f "$work"/*.log
[ -f "$database" ] || fail "database $database not found"
[ -z "${chains:-}" ] || [ -f "$chains" ] || fail "chain report $chains not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "SPEF $spef not found"

# Kit models
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
    [ -f "$file" ] || fail "kit model $file not found"
done
srams=""
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
    [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "kit model $macro.v not found"
    srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
done

# Clocks are ideal before clock tree synthesis (stages 1 to 3).
case "$(basename "$database")" in
    [123]_*) ideal=1 ;;
    *)       ideal=0 ;;
esac

# ----------------------------------------------------------------------
# Netlist and delays
# ----------------------------------------------------------------------
# The database is copied first, because the flow may rewrite it.
cp "$database" "$work/design.odb"
if [ -n "${chains:-}" ]; then
    cp "$chains" "$work/scan_chains.txt"
fi
if [ -n "$spef" ]; then
    cp "$spef" "$work/design.spef"
fi
start=$(date +%s)
TIMED_ODB="$work/design.odb" TIMED_SPEF="${spef:+$work/design.spef}" TIMED_SDC="$sdc" \
TIMED_CORNER="$corner" TIMED_IDEAL="$ideal" TIMED_OUT="$work" \
    openroad -exit -no_init -no_splash -threads 2 scripts/timed_sdf.tcl > "$work/sdf.log" 2>&1 \
    || { tail -20 "$work/sdf.log"; fail "SDF"; }
grep "^timed_sdf:" "$work/sdf.log"

python3 scripts/timed_netlist.py --sdf "$work/netlist.sdf" --netlist "$work/netlist.v" --out "$work" \
    --select "$select" --models "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $srams \
    | tee "$work/netlist.log" || fail "timed netlist"
