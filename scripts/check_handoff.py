import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# one port or two of each interface: outputs are compared with sign-off's own endpoint slack,
# inputs with the hand-off netlist timed on the sign-off's parasitics
PORTS = [
    ('smp_ready', 'out'), ('smp_data[0]', 'in'),
    ('mdm_valid', 'out'), ('mdm_ready', 'in'),
    ('ring_sdo', 'out'), ('ring_sdi', 'in'),
    ('bist_done', 'out'), ('bist_fail', 'out'),
]

# the netlist timed with the sign-off's parasitics repeats sign-off's own figures to the picosecond
NETLIST_TOLERANCE_NS = 0.002
# the timing model is a table over clock slew and load, read here at the board's 5 pF and driving cell
# and so a few picoseconds off the flat path; a corner apart is nanoseconds
MODEL_TOLERANCE_NS = 0.020
GDS_TOLERANCE_UM = 0.001

SUPPLY_NETS = ('VDD', 'VSS', 'IOVDD', 'IOVSS')
CLOCK_PINS = ('core_clk', 'if_clk', 'ring_clk')

# bond pads have no timing view, since they are metal only
BLACK_BOXES = {'bondpad_70x70'}
COUNTED_CELLS = ['sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2', 'sg13g2_dllrq_1', 'sg13g2_slgcp_1',
                 'sg13g2_IOPadIn', 'sg13g2_IOPadOut16mA', 'bondpad_70x70',
                 'RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist']

# chain list columns, and the cells that repair may put on a chain link or a clock net
CHAIN_COLUMNS = 'chain position kind instance clock inverted'
CHAINS = 2
BUFFER = re.compile(r'sg13g2_(buf|dlygate)\w*')
INVERTER = re.compile(r'sg13g2_inv_\w+')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'p2c', 'L_HI', 'L_LO'}
CHAIN_CELLS = re.compile(r'sg13g2_(sdf\w+|dllrq\w*)')

failures = []


def judge(ok, part, item, text):
    print('%s %s %s: %s' % ('pass' if ok else 'FAIL', part, item, text))
    if not ok:
        failures.append('%s %s' % (part, item))


def run(command, log, env=None):
    with open(log, 'w') as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=1800)
    text = open(log).read()
    if result.returncode != 0:
        print('\n'.join(text.splitlines()[-15:]))
        raise SystemExit('%s ended with %d, see %s' % (command[0], result.returncode, log))
    return text


def need(path):
    if not os.path.isfile(path):
        raise SystemExit('missing: %s' % path)
    return path


def read_def(path):
    die = None
    pins = {}
    pads = {}
    pad_nets = {}
    section = None
    statement = ''
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DIEAREA':
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                die = tuple(numbers)
            elif words[0] in ('PINS', 'COMPONENTS', 'NETS', 'SPECIALNETS'):
                section = words[0]
                statement = ''
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += ' ' + line.strip()
                if statement.rstrip().endswith(';'):
                    parse_statement(section, statement, pins, pads, pad_nets)
                    statement = ''
    if die is None:
        raise SystemExit('no DIEAREA in %s' % path)
    return die, pins, pads, pad_nets


def parse_statement(section, statement, pins, pads, pad_nets):
    words = statement.split()
    if section == 'PINS':
        name = words[1]
        boxes = []
        for port in statement.split('+ PORT')[1:] if '+ PORT' in statement else [statement]:
            layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port)
            place = re.search(r'\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', port)
            if not layer or not place:
                raise SystemExit('unread pin in the DEF: %s' % statement[:200])
            if place.group(3) != 'N':
                raise SystemExit('pin %s is not in orientation N' % name)
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(layer.group(index)) for index in range(2, 6))
            boxes.append((layer.group(1), x + x0, y + y0, x + x1, y + y1))
        pins[name] = sorted(boxes)
    elif section == 'COMPONENTS' and len(words) > 2 and words[2] == 'bondpad_70x70':
        place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', statement)
        pads[words[1]] = (int(place.group(1)), int(place.group(2)))
    elif section in ('NETS', 'SPECIALNETS'):
        for instance in re.findall(r'\( (IO_BOND_\S+) pad \)', statement):
            pad_nets[instance] = words[1]


def check_gds(arguments, die):
    gds = need(os.path.join(arguments.views, 'inb_chip.gds'))
    script = ('import klayout.db as db\n'
              'layout = db.Layout()\n'
              'layout.read(%r)\n'
              'for cell in layout.top_cells():\n'
              '    box = cell.dbbox()\n'
              '    print("top", cell.name, box.left, box.bottom, box.right, box.top)\n' % gds)
    log = os.path.join(arguments.out, 'gds.log')
    text = run([arguments.klayout_python, '-c', script], log)
    tops = [line.split() for line in text.splitlines() if line.startswith('top ')]
    judge(len(tops) == 1 and tops[0][1] == 'inb_chip', 'gds', 'top',
          'top cells %s' % ', '.join(top[1] for top in tops))
    if tops:
        box = [float(value) for value in tops[0][2:6]]
        expected = [value / 1000.0 for value in die]
        judge(all(abs(a - b) <= GDS_TOLERANCE_UM for a, b in zip(box, expected)), 'gds', 'size',
              'outline %s um, die of the final DEF %s um' % (box, expected))

    report = json.load(open(need(os.path.join(arguments.signoff, 'report.json'))))
    judged = [digest for path, digest in report['inputs'].items() if path.endswith('/inb_chip.gds')]
    digest = hashlib.sha256(open(gds, 'rb').read()).hexdigest()
    judge(len(judged) == 1 and judged[0] == digest, 'gds', 'signed_off',
          'sha256 %s, sign-off judged %s' % (digest[:16], ', '.join(value[:16] for value in judged) or 'no GDS'))


def check_lef(arguments, die, pins, pads, pad_nets):
    lef = need(os.path.join(arguments.views, 'inb_chip.lef'))
    script = os.path.join(arguments.out, 'lef.tcl')
    with open(script, 'w') as out:
        out.write('read_lef %s\nread_lef %s\n' % (arguments.tech_lef, lef))
        out.write('set master [[ord::get_db] findMaster inb_chip]\n'
                  'puts "size [$master getWidth] [$master getHeight]"\n'
                  'foreach mterm [$master getMTerms] {\n'
                  '  puts "use [$mterm getName] [$mterm getSigType]"\n'
                  '  foreach mpin [$mterm getMPins] {\n'
                  '    foreach box [$mpin getGeometry] {\n'
                  '      puts "pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"\n'
                  '    }\n  }\n}\n')
    text = run(['openroad', '-no_init', '-no_splash', '-exit', script], os.path.join(arguments.out, 'lef.log'))
    size = [line.split()[1:] for line in text.splitlines() if line.startswith('size ')]
    if not size:
        raise SystemExit('the LEF has no macro inb_chip')
    width, height = (int(value) for value in size[0])
    judge((0, 0, width, height) == die, 'lef', 'size',
          '%.3f by %.3f um, die of the final DEF %.3f by %.3f um'
          % (width / 1000, height / 1000, (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000))

    ports = {}
    for line in text.splitlines():
        if line.startswith('pin '):
            words = line.split()
            ports.setdefault(words[1], []).append((words[2],) + tuple(int(value) for value in words[3:7]))

    uses = dict(re.findall(r'^use (\S+) (\S+)$', text, re.M))
    unclocked = ['%s %s' % (name, uses.get(name, 'missing')) for name in CLOCK_PINS if uses.get(name) != 'CLOCK']
    judge(not unclocked, 'lef', 'clock_pins', '%d of %d clock pins with USE CLOCK%s'
          % (len(CLOCK_PINS) - len(unclocked), len(CLOCK_PINS), (': ' + ', '.join(unclocked)) if unclocked else ''))

    signals = [name for name in pins if name in ports and name not in SUPPLY_NETS]
    moved = [name for name in signals if sorted(ports[name]) != pins[name]]
    for name in moved:
        judge(False, 'lef', 'pin %s' % name, 'LEF %s, final DEF %s' % (sorted(ports[name]), pins[name]))
    missing = sorted(set(pins) - set(ports))
    judge(not missing, 'lef', 'pins', '%d pins of the final DEF, %d in the LEF, missing %s'
          % (len(pins), len(ports), ', '.join(missing) or 'none'))
    judge(not moved, 'lef', 'signal_positions', '%d of %d signal pins at the final DEF position'
          % (len(signals) - len(moved), len(signals)))

    # every bond pad carries its net's pin, and no pin lies anywhere else
    squares = {}
    for instance, (x, y) in pads.items():
        squares.setdefault(pad_nets.get(instance, '?'), []).append(('TopMetal2', x, y, x + 70000, y + 70000))
    unpinned = ['%s (%s)' % (instance, pad_nets.get(instance, 'no net')) for instance, (x, y) in sorted(pads.items())
                if ('TopMetal2', x, y, x + 70000, y + 70000) not in ports.get(pad_nets.get(instance), [])]
    judge(len(pads) == 76 and not unpinned, 'lef', 'bond_pads',
          '%d bond pads in the final DEF, %d without a pin of their net in the LEF%s'
          % (len(pads), len(unpinned), (': ' + ', '.join(unpinned)) if unpinned else ''))
    stray = ['%s %s' % (name, box) for name, boxes in ports.items() for box in boxes if box not in squares.get(name, [])]
    judge(not stray, 'lef', 'off_pad', '%d LEF ports off the bond pads%s'
          % (len(stray), (': ' + ', '.join(stray)) if stray else ''))


def timing_script(arguments, path, libs, verilog, top, spef, sdc, netlist):
    with open(path, 'w') as out:
        for lib in libs:
            out.write('read_liberty %s\n' % need(lib))
        out.write('read_verilog %s\n' % need(verilog))
        out.write('if {![link_design %s]} { puts "link failed"; exit 1 }\n' % top)
        if spef:
            out.write('read_spef %s\n' % need(spef))
        out.write('read_sdc %s\n' % need(sdc))
        if netlist:
            out.write('report_parasitic_annotation -report_unannotated\n')
            for cell in COUNTED_CELLS:
                out.write('puts "count %s [llength [get_cells -quiet -filter {ref_name == %s} *]]"\n' % (cell, cell))
        for port, direction in PORTS:
            side = '-to' if direction == 'out' else '-from'
            for delay in ('max', 'min'):
                out.write('foreach end [find_timing_paths %s [get_ports {%s}] -path_delay %s -group_path_count 1] {\n'
                          '  puts "port %s %s [expr {[$end slack] * 1e9}] [expr {[$end data_arrival_time] * 1e9}]"\n}\n'
                          % (side, port, delay, port, delay))


def read_ports(text):
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ['port']:
            figures[(words[1], words[2])] = (float(words[3]), float(words[4]))
    return figures


def signoff_ports(arguments, corner):
    tsv = need(os.path.join(arguments.signoff, 'timing', 'func', corner, 'sta.tsv'))
    figures = {}
    with open(tsv) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[2] in ('output setup', 'output hold'):
                figures[(fields[5], fields[1])] = float(fields[4])
    return figures


def board_netlist(arguments):
    # a board around the chip, so that its Liberty cell is timed at its own pins
    header = open(need(os.path.join(arguments.views, 'inb_chip.v'))).read(20000)
    ports = re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);', header[:header.index('\n\n')], re.M)
    names = [name for _, _, name in ports]
    lines = ['module inb_board (%s);' % ', '.join(names)]
    lines += ['  %s %s%s;' % port for port in ports]
    lines += ['  inb_chip u_chip (%s);' % ', '.join('.%s(%s)' % (name, name) for name in names), 'endmodule']
    path = os.path.join(arguments.out, 'board.v')
    open(path, 'w').write('\n'.join(lines) + '\n')
    return path, len(names)


def check_bond_pads(arguments, pad_nets):
    # a supply bond pad in the netlist hangs on a constant, which a tool reads as logic
    text = open(need(os.path.join(arguments.views, 'inb_chip.v'))).read()
    pads = re.findall(r'^\s*bondpad_70x70\s+(\S+)\s*\(\s*\.pad\s*\(\s*([^)]*?)\s*\)\s*\)\s*;', text, re.M)
    tied = ['%s (%s)' % (instance, net) for instance, net in pads if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+|[01]", net)]
    supply = ['%s (%s)' % (instance, pad_nets[instance]) for instance, _ in pads if pad_nets.get(instance) in SUPPLY_NETS]
    signal_pads = sum(1 for net in pad_nets.values() if net not in SUPPLY_NETS)
    judge(not tied and not supply and len(pads) == signal_pads, 'netlist', 'bond_pads',
          '%d bond pads, %d of the final DEF on signal nets, %d tied to a constant%s, %d on a supply net%s'
          % (len(pads), signal_pads, len(tied), (': ' + ', '.join(tied[:4])) if tied else '',
             len(supply), (': ' + ', '.join(supply[:4])) if supply else ''))


def check_netlist(arguments, name, corner, libs, reference_counts):
    script = os.path.join(arguments.out, 'netlist_%s.tcl' % name)
    timing_script(arguments, script, libs, os.path.join(arguments.views, 'inb_chip.v'), 'inb_chip',
                  os.path.join(arguments.views, 'inb_chip_%s.spef' % name),
                  os.path.join(arguments.views, 'inb_chip_func.sdc'), netlist=True)
    text = run(['sta', '-no_splash', '-exit', script], os.path.join(arguments.out, 'netlist_%s.log' % name))

    boxes = set(re.findall(r'module (\S+) not found', text))
    judge(boxes <= BLACK_BOXES, 'netlist', '%s/link' % name, 'cells without a timing view: %s'
          % (', '.join(sorted(boxes)) or 'none'))
    found = re.search(r'Found (\d+) unannotated drivers', text)
    if not found:
        raise SystemExit('no parasitic annotation report in the %s netlist session' % name)
    listed = text[found.end():].split('Found', 1)[0]
    unannotated = [line.strip() for line in listed.splitlines()[1:] if line.strip()]
    # the port nets run from the bond pad to the pad cell inside the pads, which sign-off leaves unextracted
    inner = [pin for pin in unannotated if not re.fullmatch(r'[\w\[\]]+|u_pad_\w+/pad', pin)]
    judge(int(found.group(1)) <= 52 and not inner, 'netlist', '%s/parasitics' % name,
          '%s drivers without parasitics, %d of them inside the core%s'
          % (found.group(1), len(inner), (': ' + ', '.join(inner[:5])) if inner else ''))

    if reference_counts is not None:
        counts = dict(re.findall(r'^count (\S+) (\d+)$', text, re.M))
        wrong = ['%s %s against %d' % (cell, counts.get(cell), reference_counts.get(cell, 0))
                 for cell in COUNTED_CELLS if int(counts.get(cell, -1)) != reference_counts.get(cell, 0)]
        judge(not wrong, 'netlist', 'cells', '%s%s' % (', '.join('%s %s' % (cell, counts.get(cell)) for cell in COUNTED_CELLS),
                                                     ('; differ from the final DEF: ' + ', '.join(wrong)) if wrong else ', as in the final DEF'))
    return read_ports(text)


def check_liberty(arguments, name, corner, libs, board):
    lib = os.path.join(arguments.views, 'inb_chip_%s.lib' % name)
    script = os.path.join(arguments.out, 'liberty_%s.tcl' % name)
    # the kit's cells only for the board's driving cell, so every figure comes from the chip's own Liberty
    timing_script(arguments, script, [libs[0], lib], board, 'inb_board', None,
                  os.path.join(arguments.views, 'inb_chip_func.sdc'), netlist=False)
    text = run(['sta', '-no_splash', '-exit', script], os.path.join(arguments.out, 'liberty_%s.log' % name))
    library = re.search(r'^library\s*\((\S+)\)', open(lib).read(2000), re.M)
    judge(library is not None and library.group(1) == 'inb_chip_%s' % name, 'liberty', '%s/name' % name,
          'library %s' % (library.group(1) if library else 'none'))
    model_volts = re.search(r'voltage_map\s*\(\s*"?IOVDD"?\s*,\s*([0-9.]+)\s*\)', open(lib).read(5000))
    kit = [path for path in libs if 'sg13g2_io_' in os.path.basename(path)]
    kit_volts = re.search(r'voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)', open(need(kit[0])).read(20000)) if kit else None
    if kit_volts is None:
        raise SystemExit('no iovdd voltage in the I/O library of corner %s' % name)
    judge(model_volts is not None and float(model_volts.group(1)) == float(kit_volts.group(1)), 'liberty', '%s/iovdd' % name,
          'IOVDD %s V, the I/O library %s V' % (model_volts.group(1) if model_volts else 'missing', kit_volts.group(1)))
    return read_ports(text)


def check_modes(arguments, board, libs):
    for mode in arguments.mode:
        script = os.path.join(arguments.out, 'sdc_%s.tcl' % mode)
        with open(script, 'w') as out:
            out.write('read_liberty %s\nread_liberty %s\nread_verilog %s\nlink_design inb_board\nread_sdc %s\n'
                      'foreach clock [all_clocks] { puts "period [get_name $clock] [get_property $clock period]" }\n'
                      % (need(libs[0]), os.path.join(arguments.views, 'inb_chip_slow.lib'), board,
                         need(os.path.join(arguments.views, 'inb_chip_%s.sdc' % mode))))
        text = run(['sta', '-no_splash', '-exit', script], os.path.join(arguments.out, 'sdc_%s.log' % mode))
        warnings = [line for line in text.splitlines() if line.startswith(('Warning', 'Error'))]
        periods = dict(re.findall(r'^period (\S+) (\S+)$', text, re.M))
        sourced = re.findall(r'^\s*source\s', open(os.path.join(arguments.views, 'inb_chip_%s.sdc' % mode)).read(), re.M)
        core = arguments.core_period.get(mode)
        if core is not None and abs(float(periods.get('core_clk', 0.0)) - core) > 0.0005:
            warnings.append('Error: core_clk period %s ns, the grade has %.3f ns' % (periods.get('core_clk'), core))
        judge(not warnings and len(periods) == 3 and not sourced, 'sdc', mode,
              'clocks %s, %d warnings, %d source lines%s'
              % (', '.join('%s %.3f ns' % (clock, float(period)) for clock, period in sorted(periods.items())),
                 len(warnings), len(sourced), (': ' + warnings[0]) if warnings else ''))


def compare_ports(name, signoff, netlist, model):
    print('\nport timing at %s, func mode (slack in ns; arrival at an output pin in ns)' % name)
    print('%-12s %-4s %10s %10s %10s %10s %10s' % ('port', 'path', 'sign-off', 'netlist', 'liberty', 'arrival', 'model arr.'))
    for port, direction in PORTS:
        for delay in ('max', 'min'):
            reference = signoff.get((port, delay))
            flat = netlist.get((port, delay))
            timed = model.get((port, delay))
            print('%-12s %-4s %10s %10s %10s %10s %10s' % (
                port, delay, '%.4f' % reference if reference is not None else '-',
                '%.4f' % flat[0] if flat else '-', '%.4f' % timed[0] if timed else '-',
                '%.4f' % flat[1] if flat and direction == 'out' else '-',
                '%.4f' % timed[1] if timed and direction == 'out' else '-'))
            item = '%s %s %s' % (name, port, delay)
            if flat is None or timed is None:
                judge(False, 'liberty', item, 'no timed path in the netlist or the Liberty')
                continue
            if direction == 'out':
                if reference is None:
                    judge(False, 'netlist', item, 'sign-off lists no slack for this port')
                else:
                    judge(abs(flat[0] - reference) <= NETLIST_TOLERANCE_NS, 'netlist', item,
                          'slack %.4f against sign-off %.4f' % (flat[0], reference))
            judge(abs(timed[0] - flat[0]) <= MODEL_TOLERANCE_NS, 'liberty', item,
                  'slack %.4f against %.4f, %.1f ps apart' % (timed[0], flat[0], 1000 * (timed[0] - flat[0])))


def read_netlist(path):
    text = open(need(path)).read()
    instances = {}
    drivers = {}
    statement = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)')
    for cell, name, body in statement.findall(text):
        if cell == 'module':
            continue
        name = name.lstrip('\\')
        pins = {pin: net.strip().lstrip('\\') for pin, net in connection.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    aliases = {left.lstrip('\\'): right.lstrip('\\')
               for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)}
    return instances, drivers, aliases


def trace_back(netlist, net, through_gates=False):
    # the driver of a net behind buffers and inverters (and clock gates on a clock net), with the inversions passed
    instances, drivers, aliases = netlist
    inverted = 0
    for _ in range(1000):
        while net not in drivers and net in aliases:
            net = aliases[net]
        if net not in drivers:
            return None, None, inverted, 'undriven net %s' % net
        name, pin = drivers[net]
        cell, pins = instances[name]
        if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            inverted ^= INVERTER.fullmatch(cell) is not None
            net = pins.get('A')
        elif through_gates and pin == 'GCLK':
            net = pins.get('CLK')
        else:
            return name, pin, inverted, cell
    return None, None, inverted, 'a loop'


def read_chains(path):
    lines = open(need(path)).read().splitlines()
    problems = []
    if not lines or lines[0].split() != CHAIN_COLUMNS.split():
        problems.append('header %r, expected %r' % (lines[0] if lines else '', CHAIN_COLUMNS))
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if (len(words) != 6 or not words[0].isdigit() or not words[1].isdigit() or words[5] not in ('0', '1')
                or words[2] not in ('scan_in', 'flop', 'lockup', 'scan_out')
                or (words[4] != '-' if words[2].startswith('scan_') else words[4] not in CLOCK_PINS)):
            problems.append('line %d unread: %s' % (number, line[:120]))
            continue
        chains.setdefault(int(words[0]), []).append(
            {'position': int(words[1]), 'kind': words[2], 'instance': words[3], 'clock': words[4],
             'inverted': int(words[5])})
    if sorted(chains) != list(range(CHAINS)):
        problems.append('chains %s, expected 0 to %d' % (sorted(chains), CHAINS - 1))
    for chain, rows in sorted(chains.items()):
        if [row['position'] for row in rows] != list(range(len(rows))):
            problems.append('chain %d positions are not 0 to %d in order' % (chain, len(rows) - 1))
        kinds = [row['kind'] for row in rows]
        if (kinds[0] != 'scan_in' or rows[0]['instance'] != 'scan_in[%d]' % chain or kinds[-1] != 'scan_out'
                or rows[-1]['instance'] != 'scan_out[%d]' % chain or kinds.count('scan_in') + kinds.count('scan_out') != 2):
            problems.append('chain %d does not run from scan_in[%d] to scan_out[%d]' % (chain, chain, chain))
    return chains, problems


def read_components(path):
    components = {}
    section = False
    statement = ''
    with open(path) as lines:
        for line in lines:
            if line.startswith('COMPONENTS'):
                section = True
            elif line.startswith('END COMPONENTS'):
                break
            elif section:
                statement += ' ' + line.strip()
                if statement.rstrip().endswith(';'):
                    words = statement.split()
                    status = re.search(r'\+ (PLACED|FIXED|COVER|UNPLACED)', statement)
                    components[re.sub(r'\\(.)', r'\1', words[1])] = (words[2], status.group(1) if status else 'UNPLACED')
                    statement = ''
    return components


def listed(items, limit=4):
    return (': ' + ', '.join(items[:limit]) + (', ...' if len(items) > limit else '')) if items else ''


def check_chains(arguments):
    chains, problems = read_chains(os.path.join(arguments.views, 'inb_chip_chains.txt'))
    judge(not problems, 'chains', 'format', '%d chains, %s elements%s' % (
        len(chains), ' and '.join(str(len(rows)) for _, rows in sorted(chains.items())), listed(problems)))
    if problems:
        print('chains: the list is not compared further')
        return

    netlist = read_netlist(os.path.join(arguments.views, 'inb_chip.v'))
    instances = netlist[0]
    pads = {pins.get('pad'): name for name, (cell, pins) in instances.items() if 'pad' in pins and cell.startswith('sg13g2_IOPad')}
    for chain, rows in sorted(chains.items()):
        broken = []
        wrong_clocks = []
        clocks = []
        previous = rows[0]
        for row in rows[1:]:
            name = row['instance']
            if row['kind'] == 'scan_out':
                name = pads.get(row['instance'])
                pin = 'c2p'
            else:
                pin = 'SCD' if row['kind'] == 'flop' else 'D'
            cell, pins = instances.get(name, (None, {}))
            shape = {'flop': ('SCD', 'SCE', 'CLK', 'Q'), 'lockup': ('D', 'GATE_N', 'Q'), 'scan_out': ('c2p',)}[row['kind']]
            if cell is None or any(need_pin not in pins for need_pin in shape):
                broken.append('%d %s is no %s in the netlist' % (row['position'], row['instance'], row['kind']))
                previous = row
                continue

            source, source_pin, inverted, reached = trace_back(netlist, pins[pin])
            if previous['kind'] == 'scan_in':
                expected = (pads.get(previous['instance']), 'p2c')
            else:
                expected = (previous['instance'], 'Q')
            if (source, source_pin) != expected or inverted != row['inverted']:
                broken.append('%d %s/%s from %s%s, listed after %s/%s%s' % (
                    row['position'], row['instance'], pin, '%s/%s' % (source, source_pin) if source else reached,
                    ' inverted' if inverted else '', expected[0], expected[1], ' inverted' if row['inverted'] else ''))

            if row['kind'] != 'scan_out':
                driver, driver_pin, _, reached = trace_back(netlist, pins['CLK' if row['kind'] == 'flop' else 'GATE_N'],
                                                            through_gates=True)
                traced = instances[driver][1].get('pad') if driver_pin == 'p2c' else None
                if traced != row['clock']:
                    wrong_clocks.append('%d %s listed on %s, traced to %s' % (
                        row['position'], row['instance'], row['clock'], traced or reached))
                clocks.append((row, traced))
            previous = row

        judge(not broken, 'chains', '%d/links' % chain, '%d links from scan_in[%d] to scan_out[%d], %d not as listed%s'
              % (len(rows) - 1, chain, chain, len(broken), listed(broken)))
        judge(not wrong_clocks, 'chains', '%d/clocks' % chain, '%d elements, %d not on the listed clock%s'
              % (len(clocks), len(wrong_clocks), listed(wrong_clocks)))

        # a lockup latch at each change of clock, open on the clock of the flop before it
        misplaced = []
        runs = []
        latches = []
        last_flop = None
        for row, traced in clocks:
            if row['kind'] == 'lockup':
                latches.append((row, traced))
                continue
            if last_flop is not None:
                change = traced != last_flop[1]
                if change and (len(latches) != 1 or latches[0][1] != last_flop[1]):
                    misplaced.append('%d latches between %s (%s) and %s (%s)'
                                     % (len(latches), last_flop[0]['instance'], last_flop[1], row['instance'], traced))
                elif not change and latches:
                    misplaced.append('%s inside %s' % (', '.join(latch['instance'] for latch, _ in latches), traced))
            if not runs or runs[-1][0] != traced:
                runs.append([traced, 0])
            runs[-1][1] += 1
            last_flop = (row, traced)
            latches = []
        judge(not misplaced, 'chains', '%d/lockup' % chain, 'flops by clock %s, lockup latches %s%s' % (
            ', '.join('%s %d' % (clock, count) for clock, count in runs),
            ', '.join('%s at %d' % (row['instance'], row['position']) for row, _ in clocks if row['kind'] == 'lockup') or 'none',
            listed(misplaced)))

    # every scan flop and lockup latch of the netlist in exactly one chain
    elements = [row for _, rows in sorted(chains.items()) for row in rows if row['kind'] in ('flop', 'lockup')]
    counts = {}
    for row in elements:
        counts[row['instance']] = counts.get(row['instance'], 0) + 1
    scan_flops = {name for name, (cell, pins) in instances.items() if 'SCD' in pins and 'SCE' in pins}
    latches = {name for name, (cell, pins) in instances.items() if 'GATE_N' in pins and 'D' in pins}
    repeated = sorted('%s %d times' % (name, count) for name, count in counts.items() if count > 1)
    missing = sorted((scan_flops | latches) - set(counts))
    lengths = [sum(1 for row in rows if row['kind'] == 'flop') for _, rows in sorted(chains.items())]
    judge(not repeated and not missing, 'chains', 'coverage',
          '%d scan flops and %d lockup latches in the netlist, %d listed more than once, %d in no chain%s; '
          'chains of %s flops' % (len(scan_flops), len(latches), len(repeated), len(missing),
                                  listed(repeated + missing), ' and '.join(str(length) for length in lengths)))

    # each listed element placed in the final DEF, and as many chain cells there as listed
    components = read_components(need(arguments.final_def))
    unplaced = ['%s %s' % (row['instance'], components[row['instance']][1] if row['instance'] in components else 'missing')
                for row in elements if components.get(row['instance'], ('', ''))[1] not in ('PLACED', 'FIXED')]
    recast = ['%s %s in the DEF, %s in the netlist' % (row['instance'], components[row['instance']][0], instances[row['instance']][0])
              for row in elements if row['instance'] in components and row['instance'] in instances
              and components[row['instance']][0] != instances[row['instance']][0]]
    in_def = sum(1 for cell, _ in components.values() if CHAIN_CELLS.fullmatch(cell))
    judge(not unplaced and not recast and in_def == len(elements), 'chains', 'def',
          '%d listed elements, %d scan flops and lockup latches in the final DEF, %d not placed, %d of another cell%s'
          % (len(elements), in_def, len(unplaced), len(recast), listed(unplaced + recast)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--def', dest='final_def', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--klayout-python', required=True)
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'SIGNOFF', 'LIBS'))
    parser.add_argument('--mode', action='append', required=True)
    parser.add_argument('--core-period', action='append', default=[], metavar='MODE=NS',
                        help="core_clk period that a mode's SDC must give")
    parser.add_argument('--only', action='append', choices=['gds', 'lef', 'netlist', 'liberty', 'sdc', 'chains'])
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    arguments.core_period = {mode: float(period) for mode, period in (item.split('=') for item in arguments.core_period)}
    parts = arguments.only or ['gds', 'lef', 'netlist', 'liberty', 'sdc', 'chains']
    os.makedirs(arguments.out, exist_ok=True)

    die, pins, pads, pad_nets = read_def(need(arguments.final_def))
    if 'gds' in parts:
        check_gds(arguments, die)
    if 'lef' in parts:
        check_lef(arguments, die, pins, pads, pad_nets)
    if 'chains' in parts:
        check_chains(arguments)

    counts = {}
    in_component = None
    with open(arguments.final_def) as lines:
        for line in lines:
            if line.startswith('COMPONENTS'):
                in_component = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_component:
                words = line.split()
                if words[:1] == ['-'] and len(words) > 2:
                    counts[words[2]] = counts.get(words[2], 0) + 1

    # supply bond pads stay out of the netlist
    counts['bondpad_70x70'] = sum(1 for net in pad_nets.values() if net not in SUPPLY_NETS)
    if 'netlist' in parts:
        check_bond_pads(arguments, pad_nets)

    board, port_count = board_netlist(arguments)
    for name, corner, libs in arguments.corner:
        libs = libs.split()
        if 'netlist' in parts or 'liberty' in parts:
            netlist = check_netlist(arguments, name, corner, libs, counts if name == arguments.corner[0][0] else None)
        if 'liberty' in parts:
            model = check_liberty(arguments, name, corner, libs, board)
            compare_ports(name, signoff_ports(arguments, corner), netlist, model)
    if 'sdc' in parts:
        check_modes(arguments, board, arguments.corner[0][2].split())

    if failures:
        print('check-handoff: FAIL (%d): %s' % (len(failures), ', '.join(failures)))
        sys.exit(1)
    print('check-handoff: PASS')


if __name__ == '__main__':
    main()
