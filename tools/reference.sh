#!/bin/sh
# ============================================================================
# reference.sh : RTL reference for eqcheck, beside the netlist
# ============================================================================

# It runs right after synthesis, so both are made from the same sources
set -e
level=$1
out=$2
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
rtl=${RTL_DIR:-rtl}

libs=""
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs --lib $nldm/asap7sc7p5t_$group"
  done
done

if [ "$level" = kvt ]; then
  for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256; do
    libs="$libs --lib $nldm/$macro.lib"
  done
  sources=$(ls $rtl/kvt_pkg.sv; ls $rtl/*.sv | grep -v kvt_pkg.sv)
  boxes="--blackbox kvt_table"
else
  libs="$libs --lib $nldm/fakeram_256x128.lib"
  sources="$rtl/kvt_pkg.sv $rtl/kvt_table.sv $rtl/kvt_sram_256x128.sv"
  boxes=""
fi

gatesyn ref --top "$level" $libs $boxes --remove-port scan_out \
  --findings "$out/findings.txt" -o "$out/reference.v" $sources
