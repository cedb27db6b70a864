#!/usr/bin/env bash
# ============================================================================
# run.sh: the rtl check of the sign-off command on three constant registers
# ============================================================================
# rtl/top.sv holds three flip-flops without reset whose next state is a
# constant for every input: k1 (constant 1, loaded every cycle), k1e
# (constant 1, loaded only when a 32-bit key matches) and k0e (constant 0,
# loaded only on the same key). Synthesis removes all three. Since an X of
# the RTL matches either value, the netlist equals the RTL at every output
# and register. The script synthesises the case with Yosys, writes a database
# with OpenROAD, runs `signoff run --only rtl` and prints which of the three
# registers the check leaves unpaired. It exits 0 when the check's result is
# the one recorded in signoff/pending (k1e unpaired, k1 and k0e accepted),
# and 1 otherwise, for example once the command accepts k1e as well.
#
# Usage: tests/cases/rtl_constant_register/run.sh [WORK]   (default
# build/cases/rtl_constant_register)
set -euo pipefail
case_dir=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/cases/rtl_constant_register}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef

rm -rf "$work"
mkdir -p "$work/build" "$work/rtl"
cp "$case_dir/design.json" "$case_dir/case.toml" "$work/"
cp "$case_dir/rtl/top.sv" "$work/rtl/"
cd "$work"

# Run-time copies of the RVT typical Liberty files, outside the repository
for group in AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 SIMPLE_RVT_TT_nldm_211120; do
  zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "build/$group.lib"
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" build/SEQ.lib

cat > build/synth.ys <<'YS'
read_verilog -sv rtl/top.sv
synth -top top -flatten
dfflibmap -liberty build/SEQ.lib -dont_use *ASYNC* -dont_use DFFL* -dont_use SDF* -dont_use DFFHQx4* -dont_use ICG*
abc -liberty build/SIMPLE_RVT_TT_nldm_211120.lib -liberty build/INVBUF_RVT_TT_nldm_220122.lib -liberty build/AO_RVT_TT_nldm_211120.lib -liberty build/OA_RVT_TT_nldm_211120.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
write_verilog -noattr build/top.v
YS
yosys -q -l build/synth.log build/synth.ys

cat > build/odb.tcl <<TCL
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach f [glob build/*.lib] { read_liberty \$f }
read_verilog build/top.v
link_design top
write_db build/top.odb
TCL
openroad -no_init -no_splash -exit build/odb.tcl > build/odb.log 2>&1

for register in k1 k1e k0e; do
  if grep -q "\b$register\b" build/top.v; then
    echo "case: synthesis kept $register; the case needs all three removed"
    exit 1
  fi
done

signoff run case.toml --only rtl --out build/out > build/signoff.log 2>&1 || true
grep -E "^(FAIL|PASS|OPEN) +rtl|registers|no partner" build/signoff.log || true
unpaired=$(grep -oE "only in the RTL: [A-Za-z0-9_]+" build/out/rtl/points.txt 2>/dev/null | awk '{print $NF}' | sort | tr '\n' ' ')
echo "case: registers of the RTL left unpaired: ${unpaired:-none}"
if [ "$unpaired" = "k1e " ]; then
  echo "case: as recorded: k1e (constant 1, rarely loaded) unpaired; k1 and k0e accepted"
  exit 0
fi
echo "case: the check's result differs from the one recorded in signoff/pending"
exit 1
