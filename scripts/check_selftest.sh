#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
platform_lef=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/lef
cases=tests/cases
work=build/checks
mkdir -p "$work"
passed=0
failed=0

# expect pass|fail ITEM NAME COMMAND...
# a bad case must fail on its own item, not on some other fault
expect() {
    local want=$1 item=$2 name=$3
    shift 3
    local output status
    output=$("$@" 2>&1)
    status=$?
    if [ "$want" = pass ] && [ $status -eq 0 ]; then
        echo "ok $name passes"
        passed=$((passed + 1))
    elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL $item" <<<"$output"; then
        echo "ok $name fails on $item"
        passed=$((passed + 1))
    else
        echo "not ok $name, expected to $want${item:+ on $item}, exit $status:"
        sed 's/^/    /' <<<"$output"
        failed=$((failed + 1))
    fi
}

# release check
"$python" $cases/release_gds.py $work/release_clean.gds
"$python" $cases/release_gds.py $work/release_withdrawn.gds --withdrawn
release="$python scripts/release_check.py"
expect pass "" "release clean netlist and layout" $release $cases/release_clean.v $work/release_clean.gds \
    "$platform_lef/fakeregfile_64x64.lef"
expect fail "release $cases/release_withdrawn.v" "release netlist with the withdrawn macro" \
    $release $cases/release_withdrawn.v
expect fail "release $work/release_withdrawn.gds" "release layout with the withdrawn macro" \
    $release $work/release_withdrawn.gds
expect fail "release $platform_lef" "release on the unmodified platform LEFs" $release "$platform_lef"
expect fail "release $work/missing.v" "release on a missing netlist" $release $work/missing.v

# slvt share
slvt="python3 scripts/slvt_share.py --lef $platform_lef"
expect pass "" "slvt hierarchical netlist" $slvt $cases/slvt_mixed.v --targets scripts/targets/dsk_slice.json
expect fail "slvt $cases/slvt_heavy.v: 37.5%" "slvt heavy netlist" $slvt $cases/slvt_heavy.v \
    --targets scripts/targets/dsk_slice.json
expect fail "slvt $cases/release_withdrawn.v: no standard cell" "slvt netlist without standard cells" $slvt \
    $cases/release_withdrawn.v --limit 28
expect fail "slvt $cases/slvt_spare_clock.v: 30.0% of 10 standard cells" "slvt spare flop on the clock" $slvt \
    $cases/slvt_spare_clock.v --targets scripts/targets/dsk_slice.json
expect fail "slvt $cases/slvt_mixed.v: no LEF" "slvt without LEFs" python3 scripts/slvt_share.py \
    $cases/slvt_mixed.v --targets scripts/targets/dsk_slice.json

# floorplan targets of both levels
for level in dsk_slice dsk_top; do
    expect pass "" "targets of $level" python3 scripts/floorplan_check.py \
        --targets scripts/targets/$level.json --targets-only
done

# floorplan, miniature slice
lefs="--lef $platform_lef/asap7_tech_1x_201209.lef --lef $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs --lef $platform_lef/fakeregfile_64x64.lef"
slice="python3 scripts/floorplan_check.py --targets $cases/floorplan_slice.json $lefs"
slice_config=$cases/floorplan_slice_config.mk
expect pass "" "floorplan slice good" $slice --def $cases/floorplan_slice_good.def --config $slice_config --routed
expect pass "" "floorplan slice with spares" $slice --def $cases/floorplan_slice_spares.def --config $slice_config \
    --routed
while read -r name item; do
    expect fail "$item" "floorplan slice $name" $slice --def $cases/floorplan_slice_$name.def --config $slice_config
done <<'EOF'
pin_side pin sides
lane_order lane order
orientation macro orientation
keepout keep-outs
utilization utilization
broken_chain scan chains
unbalanced chain balance
scan_enable scan enable
high_wire routing layers
spare_clock scan chains: 1 faults (1 scan flops on no chain (spare_r00_flop0))
spare_scan_in scan chains: 1 faults (1 scan flops on no chain (spare_r00_flop0))
EOF
expect fail "flow settings" "floorplan slice layer setting" $slice --def $cases/floorplan_slice_good.def \
    --config $cases/floorplan_slice_wrong_layer_config.mk
expect fail "input" "floorplan slice missing DEF" $slice --def $work/missing.def --config $slice_config

# floorplan, miniature top with two blocks
top="python3 scripts/floorplan_check.py --targets $cases/floorplan_top.json $lefs"
top="$top --lef $cases/floorplan_block.lef --config $cases/floorplan_top_config.mk"
expect pass "" "floorplan top good" $top --def $cases/floorplan_top_good.def
expect pass "" "floorplan top scan ports gated by test_mode" $top --def $cases/floorplan_top_gated.def
expect fail "routing layers" "floorplan top unrouted where routing is expected" $top \
    --def $cases/floorplan_top_good.def --routed
while read -r name item; do
    expect fail "$item" "floorplan top $name" $top --def $cases/floorplan_top_$name.def
done <<'EOF'
channel blocks
block_chain block chains
mixed_clock chain clocks
egress_lane lane order
clock_pin pin sides
gate_enable scan chains
die_area die area
die_aspect die aspect
EOF
sed 's/"aspect": \[2.4, 2.6\]/"aspect": [2.6, 2.4]/' $cases/floorplan_top.json >$work/floorplan_top_die_band.json
expect fail "input: targets: die.aspect" "floorplan top die band reversed" python3 scripts/floorplan_check.py \
    --targets $work/floorplan_top_die_band.json $lefs --lef $cases/floorplan_block.lef \
    --config $cases/floorplan_top_config.mk --def $cases/floorplan_top_good.def

# hand-off: chain lists
chains="python3 scripts/scan_chains.py $lefs"
expect pass "" "chain list of the miniature slice" $chains --targets $cases/floorplan_slice.json \
    --def $cases/floorplan_slice_good.def -o $work/handoff_slice_chains.tsv
expect fail "scan chains" "chain list of a cut chain" $chains --targets $cases/floorplan_slice.json \
    --def $cases/floorplan_slice_broken_chain.def -o $work/handoff_broken_chains.tsv
expect pass "" "chain list of the miniature top" $chains --lef $cases/floorplan_block.lef \
    --targets $cases/floorplan_top.json --def $cases/floorplan_top_gated.def \
    --blocks $work/handoff_slice_chains.tsv -o $work/handoff_top_chains.tsv
expect pass "" "chain list with spares and its netlist" $chains --targets $cases/floorplan_slice.json \
    --def $cases/floorplan_slice_spares.def --netlist $cases/floorplan_slice_spares.v -o $work/handoff_spare_chains.tsv
expect fail "scan chains: 1 faults (1 scan flops on no chain" "chain list of a spare flop on the clock" $chains \
    --targets $cases/floorplan_slice.json --def $cases/floorplan_slice_spare_clock.def -o $work/handoff_spare_chains.tsv
sed 's/spare_r00_flop0 (.CLK(spare_r00_low)/spare_r00_flop0 (.CLK(clk_root)/' $cases/floorplan_slice_spares.v \
    >$work/floorplan_slice_spare_clock.v
expect fail "netlist: $work/floorplan_slice_spare_clock.v has 7 scan flip-flops and 0 spare flops, the DEF 6 and 1" \
    "chain list of a netlist whose spare flop is clocked" $chains --targets $cases/floorplan_slice.json \
    --def $cases/floorplan_slice_spares.def --netlist $work/floorplan_slice_spare_clock.v \
    -o $work/handoff_spare_chains.tsv

# port buffers and don't-use cells
port_cells() {
    python3 scripts/port_cells.py --dont-use '*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG*DC*' \
        --clock core_clk --lef "$platform_lef/asap7sc7p5t_28_R_1x_220121a.lef" "$@"
}
block_lef="--lef $cases/floorplan_block.lef"
expect pass "" "ports good" port_cells $block_lef $cases/ports_good.v
expect fail "ports ports_block outputs: 1 port driven by HB1xp67" "ports output driven by a delay cell" \
    port_cells $block_lef $cases/ports_output_delay.v
expect fail "ports ports_block inputs: 1 port read by HB2xp67" "ports input read by a delay cell" \
    port_cells $block_lef $cases/ports_input_delay.v
expect fail "ports ports_block inputs: 1 port read by a hold repair's cell" "ports input read by a hold buffer" \
    port_cells $block_lef $cases/ports_input_hold_buffer.v
expect fail "ports ports_block outputs: 1 port driven by DFFHQNx1" "ports output driven by a register" \
    port_cells $block_lef $cases/ports_output_register.v
expect fail "ports ports_block don't-use cells: 1 instance of INVxp33" "ports don't-use logic cell" \
    port_cells $block_lef $cases/ports_dont_use.v
expect fail "ports ports_block cells: no LEF describes mini_slice" "ports macro without a LEF" \
    port_cells $cases/ports_good.v
expect fail "ports ports_block clock inputs: clock ring_clk" "ports clock absent from the netlist" \
    port_cells $block_lef --clock ring_clk $cases/ports_good.v
expect fail "ports $work/missing.v input" "ports missing netlist" port_cells $block_lef $work/missing.v
expect pass "" "ports with spares" port_cells $block_lef $cases/ports_spares.v
expect fail "ports ports_block outputs: 1 port driven by SDFHx1_ASAP7_75t_R, a register" \
    "ports spare flop clocked and driving a port" port_cells $block_lef $cases/ports_spare_port.v

# port arcs of a timing view
expect pass "" "view ports every group" "$python" scripts/view_ports.py $cases/view_ports_good.lib
expect fail "view ports $cases/view_ports_no_link_hold.lib: no hold_rising arc on link_data" "view ports without the link's hold" \
    "$python" scripts/view_ports.py $cases/view_ports_no_link_hold.lib

# cells added by an ECO
eco_lefs="--lef $platform_lef --lef $cases/eco_cells_macro.lef"
eco_cells="python3 scripts/eco_cells.py $eco_lefs $cases/eco_cells_start.v"
sed 's/^ assign/ asign/' $cases/eco_cells_eco.v >$work/eco_cells_unparsed.v
expect pass "" "eco cells good pair" $eco_cells $cases/eco_cells_eco.v --max-added 7
expect fail "eco cells bound: 7 logic cells added" "eco cells over the bound" $eco_cells $cases/eco_cells_eco.v \
    --max-added 6
expect fail "eco cells input: $cases/eco_cells_truncated.v:44: unterminated" "eco cells truncated netlist" \
    $eco_cells $cases/eco_cells_truncated.v --max-added 600
expect fail "eco cells input: $work/eco_cells_unparsed.v:61: unparsed statement" "eco cells unparsed line" \
    $eco_cells $work/eco_cells_unparsed.v --max-added 600
expect fail "eco cells input: $work/missing.v: not found" "eco cells missing netlist" \
    $eco_cells $work/missing.v --max-added 600
spare_eco="python3 scripts/eco_cells.py $eco_lefs $cases/eco_cells_spare_start.v"
sed 's/spare_r00_flop0 (.CLK(clk)/spare_r00_flop0 (.CLK(spare_r00_low)/' $cases/eco_cells_spare_used.v \
    >$work/eco_cells_spare_kept.v
expect pass "" "eco cells with spares kept" $spare_eco $work/eco_cells_spare_kept.v --max-added 7
expect fail "eco cells bound: 9 logic cells added, 2 of them spares brought into use" "eco cells spare flop clocked" \
    $spare_eco $cases/eco_cells_spare_used.v --max-added 7

# nets rerouted by the spare stage: spares' nets added is the good case, the same nets lost the bad one
rerouted="python3 scripts/rerouted_nets.py"
expect pass "" "rerouted nets with spare ties added" $rerouted $cases/spares_start.def $cases/spares_good.def
expect fail "rerouted nets: 0 nets added" "rerouted nets with the spare ties lost" \
    $rerouted $cases/spares_good.def $cases/spares_start.def

# ECO 2's mapping of its gate list onto the spares of a small layout, and its path comparison
map="python3 scripts/eco2_map.py --def $cases/spares_good.def --lef $platform_lef --tcl $work/eco2_edits.tcl \
    --report $work/eco2_spares.tsv --frozen $work/eco2_frozen.toml --registers $work/eco2_registers.tsv"
expect pass "" "eco2 map of a two-gate change" $map --gates $cases/eco2_gates_good.tsv
expect fail "eco2-map: $cases/eco2_gates_unknown_net.tsv:3: no net g5_x" "eco2 map with a net the layout lacks" \
    $map --gates $cases/eco2_gates_unknown_net.tsv
expect fail "eco2-map: $cases/eco2_gates_no_spare.tsv:4: no free spare of type NOR3x1" "eco2 map with a cell no group holds" \
    $map --gates $cases/eco2_gates_no_spare.tsv
expect fail "eco2-map: new net eco2_probe has no load" "eco2 map with a new net that drives nothing" \
    $map --gates $cases/eco2_gates_no_load.tsv
paths="python3 scripts/eco2_paths.py --touched-min 20 --tolerance 2 --hold-min 5 --before $cases/eco2_paths_before.tsv"
expect pass "" "eco2 paths within their bounds" $paths --label good --after $cases/eco2_paths_good.tsv
for bad in touched_slow other_slower new_untouched hold; do
    expect fail "eco2-paths $bad" "eco2 paths $bad" $paths --label $bad --after $cases/eco2_paths_$bad.tsv
done

echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
