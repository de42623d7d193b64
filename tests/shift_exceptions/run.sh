#!/usr/bin/env bash
# ============================================================================
# run.sh: the shift exception check on good and faulty netlists
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# netlist NAME SE_DRIVER FLOP_CELL
netlist() {
    cat > "$work/$1.v" <<VERILOG
module repeater_pcs (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire se_buf;
  wire se_net;
  BUFx4_ASAP7_75t_R scan_port_1 (.A(scan_en), .Y(se_buf));
  $2
  $3 \\u_sync.first_stage\$_DFF_P_  (.CLK(clk), .D(d), .SE(se_net), .SI(scan_in), .QN(q));
endmodule
VERILOG
}

status=0
expect() {
    python3 scripts/check_shift_exceptions.py "$work/$1.v" > "$work/$1.out" 2>&1
    result=$?
    if { [ "$2" = pass ] && [ $result -eq 0 ]; } || { [ "$2" = fail ] && [ $result -ne 0 ]; }; then
        echo "ok    $1 ($2)"
    else
        echo "wrong $1: expected $2"; cat "$work/$1.out"; status=1
    fi
}

netlist good      "HB4xp67_ASAP7_75t_R hold_1 (.A(se_buf), .Y(se_net));"        SDFHx1_ASAP7_75t_R
netlist inverted  "INVx2_ASAP7_75t_R inv_1 (.A(se_buf), .Y(se_net));"           SDFHx1_ASAP7_75t_R
netlist gated     "AND2x2_ASAP7_75t_R and_1 (.A(se_buf), .B(d), .Y(se_net));"   SDFHx1_ASAP7_75t_R
netlist floating  "BUFx2_ASAP7_75t_R buf_1 (.A(d), .Y(se_net));"                SDFHx1_ASAP7_75t_R
netlist plain     "HB4xp67_ASAP7_75t_R hold_1 (.A(se_buf), .Y(se_net));"        DFFHQNx1_ASAP7_75t_R

expect good     pass
expect inverted fail
expect gated    fail
expect floating fail
expect plain    fail
[ $status -eq 0 ] && echo "shift exceptions check: PASS" || echo "shift exceptions check: FAIL"
exit $status
