require 'logger'

logger = Logger.new($stdout)
logger.formatter = proc { |_severity, time, _program, message| "#{time.strftime('%H:%M:%S')} #{message}\n" }

# inputs
$run_mode = 'deep'
deep
threads(($threads || 4).to_i)
source($input, $topcell)
report_lvs($report)
logger.info("layout #{$input}, cell #{$topcell}")

# the kit's device classes read these two switches of its own deck, at its defaults here
SERIES_RES = true
PARALLEL_RES = true
# %include $(env("LVS_RULE_DECKS"))/custom_classes.lvs

reader = RBA::NetlistSpiceReader.new(CustomReader.new)
schematic($schematic, reader)
logger.info("schematic #{$schematic}")
writer = RBA::NetlistSpiceWriter.new(CustomWriter.new)
writer.use_net_names = true
target_netlist($target_netlist, writer, "#{$topcell} extracted with the partition as a black box")

# layers and devices of the kit
# %include $(env("LVS_RULE_DECKS"))/layers_definitions.lvs
# %include $(env("LVS_RULE_DECKS"))/general_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/mos_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/rfmos_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/bjt_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/diode_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/res_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/cap_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/esd_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/ind_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/tap_derivations.lvs
# %include $(env("LVS_RULE_DECKS"))/devices_connections.lvs
# %include $(env("LVS_RULE_DECKS"))/mos_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/rfmos_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/bjt_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/diode_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/res_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/cap_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/esd_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/ind_extraction.lvs
# %include $(env("LVS_RULE_DECKS"))/tap_extraction.lvs

# The black box's pins are its labelled pin shapes, also those that the strip leaves unconnected. They
# are named after their labels, because blanking drops the nets that carry the names.
box = netlist.circuit_by_name($partition)
box.each_net do |net|
  next if net.name.to_s.empty? || net.pin_count > 0
  box.connect_pin(box.create_pin(net.name), net)
end
box.each_pin do |pin|
  net = box.net_for_pin(pin.id)
  box.rename_pin(pin.id, net.name) if net && !net.name.to_s.empty?
end

# The partition is blanked in both netlists before any purge, or its empty circuit in the schematic
# loses its pins and every net at them.
[netlist, schematic].each do |list|
  circuit = list.circuit_by_name($partition)
  raise "no circuit #{$partition} in a netlist" unless circuit
  circuit.blank
end

# A net that holds one partition pin and nothing else carries nothing to compare: a partition output
# that nothing in the strip reads has no wire in the layout at all, and VDD_DEC, without a pin on the
# slice, reaches only landing pads. Such nets are taken off in both netlists.
dangling = {}
{ 'layout' => netlist, 'schematic' => schematic }.each do |side, list|
  dangling[side] = 0
  list.circuit_by_name($topcell).each_subcircuit do |subcircuit|
    next unless subcircuit.circuit_ref.name.casecmp?($partition)
    subcircuit.circuit_ref.each_pin do |pin|
      net = subcircuit.net_for_pin(pin.id)
      next unless net && net.pin_count == 0 && net.terminal_count == 0 && net.subcircuit_pin_count == 1
      subcircuit.disconnect_pin(pin.id)
      dangling[side] += 1
    end
  end
end
logger.info("nets of one partition pin taken off: #{dangling['layout']} in the layout, " \
            "#{dangling['schematic']} in the schematic")

align
netlist.simplify
schematic.simplify
max_res(1e9)
min_caps(1e-18)

logger.info('compare')
matched = compare
ports = flag_missing_ports

# figures for the judge
def flat_devices(circuit, memo)
  return memo[circuit.name] if memo.key?(circuit.name)
  count = 0
  circuit.each_device { count += 1 }
  circuit.each_subcircuit { |subcircuit| count += flat_devices(subcircuit.circuit_ref, memo) }
  memo[circuit.name] = count
end

def good?(status)
  [RBA::NetlistCrossReference::Match, RBA::NetlistCrossReference::MatchWithWarning].include?(status)
end

xref = lvs_data.xref
layout_top = netlist.circuit_by_name($topcell)
schematic_top = schematic.circuit_by_name($topcell)
figures = {}
%w[circuits_unmatched nets_matched nets_unmatched devices_unmatched subcircuits_unmatched pins_matched pins_unmatched
   partition_pins partition_pins_matched partition_nets partition_nets_matched].each { |key| figures[key] = 0 }
figures['layout_devices'] = layout_top ? flat_devices(layout_top, {}) : 0
figures['schematic_devices'] = schematic_top ? flat_devices(schematic_top, {}) : 0
figures['layout_nets'] = 0
figures['schematic_nets'] = 0
layout_top.each_net { figures['layout_nets'] += 1 } if layout_top
schematic_top.each_net { figures['schematic_nets'] += 1 } if schematic_top

unmatched = []
xref.each_circuit_pair do |pair|
  figures['circuits_unmatched'] += 1 unless good?(pair.status)
  next unless pair.first
  top = pair.first.name == $topcell
  xref.each_net_pair(pair) do |net|
    if good?(net.status)
      figures['nets_matched'] += 1 if top
    else
      figures['nets_unmatched'] += 1
      unmatched << [pair.first.name, net.first ? net.first.expanded_name : '-',
                    net.second ? net.second.expanded_name : '-'].join(' ')
    end
  end
  xref.each_device_pair(pair) { |device| figures['devices_unmatched'] += 1 unless good?(device.status) }
  xref.each_subcircuit_pair(pair) { |subcircuit| figures['subcircuits_unmatched'] += 1 unless good?(subcircuit.status) }
  xref.each_pin_pair(pair) do |pin|
    key = good?(pin.status) ? 'pins_matched' : 'pins_unmatched'
    figures[key] += 1
    next unless pair.first.name.casecmp?($partition)
    figures['partition_pins'] += 1
    figures['partition_pins_matched'] += 1 if good?(pin.status)
  end
end

# Black-box pins are interchangeable to the comparer, so every net at a partition pin is checked
# here to pair with the net at the pin of the same name in the schematic.
schematic_box = schematic.circuit_by_name($partition)
schematic_pins = {}
schematic_box.each_pin { |pin| schematic_pins[pin.name.upcase] = pin }
figures['partition_pins_open'] = dangling['schematic']
figures['partition_pins_open_layout'] = dangling['layout']
layout_top.each_subcircuit do |subcircuit|
  next unless subcircuit.circuit_ref.name.casecmp?($partition)
  other = xref.other_subcircuit_for(subcircuit)
  subcircuit.circuit_ref.each_pin do |pin|
    net = subcircuit.net_for_pin(pin.id)
    next unless net
    figures['partition_nets'] += 1
    other_pin = schematic_pins[pin.name.to_s.upcase]
    paired = xref.other_net_for(net)
    expected = other && other_pin && other.net_for_pin(other_pin.id)
    if paired && expected && paired.expanded_name == expected.expanded_name
      figures['partition_nets_matched'] += 1
    else
      name = pin.name.to_s.empty? ? '(unnamed)' : pin.name
      logger.info("partition pin #{name} on layout net #{net.expanded_name} pairs with " \
                  "#{paired ? paired.expanded_name : 'no net'}, not #{expected ? expected.expanded_name : 'a net'}")
    end
  end
end
figures['compare'] = matched ? 1 : 0
figures['ports'] = ports ? 1 : 0

File.open($summary, 'w') { |file| figures.sort.each { |key, value| file.puts("#{key} #{value}") } }
File.open($unmatched, 'w') { |file| unmatched.each { |line| file.puts(line) } }
unmatched.first(20).each { |line| logger.info("unmatched net (circuit, layout, schematic): #{line}") }
logger.info("compare #{matched ? 'matched' : 'did not match'}, ports #{ports ? 'matched' : 'did not match'}")
logger.info('LVS run ended')
