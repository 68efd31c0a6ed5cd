import re
import sys

FLOP = re.compile(r'^  \\\$_DFF\w*  \\(\S+)\$_DFF\w*  \(\n(?:    \.\w+\([^\n]*\),?\n)+  \);\n', re.M)
NAME = re.compile(r'(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)')
ITEM = re.compile(r"\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01xz]")
OUTPUT = re.compile(r'^  output (\[(\d+):(\d+)\] )?(\w+);\n', re.M)


def split(text):
    end = text.index(');\n') + 3
    return text[:end], text[end:]


def add_ports(header, ports):
    return header[:-3] + ', ' + ', '.join(ports) + ');\n'


def add_cells(body, cells):
    return body.replace('\nendmodule', '\n' + '\n'.join(cells) + '\nendmodule', 1)


def gate(kind, name, output, *inputs):
    pins = ''.join(f'.{pin}({net}), ' for pin, net in zip('AB', inputs))
    return f'  \\$_{kind}_  \\{name}  ({pins}.Y({output}));'


def flop(kind, name, clock, data, output, preset=None):
    clear = f', .R({preset})' if preset else ''
    return f'  \\$_{kind}_  \\{name}$_{kind}_  (.C({clock}), .D({data}){clear}, .Q({output}));'


# CUT POINTS
def cut(text, count, names):
    outputs = {}

    def drop(match):
        if match.group(1) not in names:
            return match.group(0)
        outputs[match.group(1)] = re.search(r'\.Q\(([^\n]*)\)\n', match.group(0)).group(1).strip()
        return ''

    text = FLOP.sub(drop, text)
    if len(outputs) != count:
        sys.exit(f'{len(outputs)} registers cut, not {count}')

    ports = {name: 'cut_' + re.sub(r'\W+', '_', name).strip('_') for name in names}
    header, body = split(text)
    body = ''.join(f'  input {port};\n' for port in ports.values()) + body
    body = add_cells(body, [f'  \\$_BUF_  \\cut.{name}  (.A({ports[name]}), .Y({outputs[name]} ));'
                            for name in names if name in outputs])
    return add_ports(header, ports.values()) + body, f'{len(outputs)} registers cut'


# OUTPUTS TAKEN OFF
# A dropped output stays as a wire, so that its drivers still stand, but it is no longer compared.
def drop(text, names):
    header, body = split(text)
    for name in names:
        pattern = re.compile(r'^  output ((?:\[\d+:\d+\] )?)' + re.escape(name) + r';\n', re.M)
        if not pattern.search(body):
            sys.exit(f'no output {name}')
        body = pattern.sub(lambda match: f'  wire {match.group(1)}{name};\n', body, count=1)
    opening = header.index('(', header.index('module ')) + 1
    ports = [port.strip() for port in header[opening:-3].split(',')]
    header = header[:opening] + ', '.join(port for port in ports if port not in names) + ');\n'
    return header + body, f'{len(names)} outputs taken off'


# GATE ENABLES AS OUTPUTS
def expose(text, names):
    header, body = split(text)
    ports = {}
    for name in names:
        pattern = r'^  \w+ \\' + re.escape(name) + r' +\(\n(?:    [^\n]*\n)*?    \.GATE\(([^\n]*)\),?\n'
        match = re.search(pattern, body, re.M)
        if not match:
            sys.exit(f'no clock gate {name}')
        ports['enable_' + re.sub(r'\W+', '_', name).strip('_')] = match.group(1).strip()
    body = ''.join(f'  output {port};\n' for port in ports) + body
    body = add_cells(body, [f'  \\$_BUF_  \\expose.{port}  (.A({net} ), .Y({port}));' for port, net in ports.items()])
    return add_ports(header, ports) + body, f'{len(ports)} gate enables as outputs'


# ONE CLOCK WITH TICKS
# Every flop moves to the clock gclk and loads only in a frame in which its own clock ticks, given by a free input
# for each clock. A flop behind a clock gate ticks with the gate's clock and enable, and the port clock mux passes
# its functional input, so scan_mode must be held low. Clears and presets stay as they are.
CELL = re.compile(r'^  (\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def ticks(text, clocks):
    header, body = split(text)
    sources = dict(clock.split('=') for clock in clocks)
    cells = []
    flops = []
    muxes = {}
    gates = {}
    for match in CELL.finditer(body):
        pins = dict(PIN.findall(match.group(3)))
        if match.group(1).startswith('\\$_DFF'):
            flops.append((match, pins))
        elif match.group(1).startswith('sg13g2_mux2'):
            if pins['S'] != 'scan_mode':
                sys.exit(f'clock mux {match.group(2)} is not switched by scan_mode')
            muxes[pins['X']] = pins['A0']
        elif match.group(1).startswith('sg13g2_slgcp'):
            gates[pins['GCLK']] = (match, pins)

    def tick(clock):
        if clock in sources:
            return sources[clock]
        if clock in muxes:
            return tick(muxes[clock])
        if clock in gates:
            _, pins = gates[clock]
            net = 'tick_gate_' + str(len(cells))
            cells.append(gate('OR', f'tick.open_{len(cells)}', net + '_open', pins['GATE'] + ' ', pins['SCE'] + ' '))
            cells.append(gate('AND', f'tick.gate_{len(cells)}', net, tick(pins['CLK']), net + '_open'))
            sources[clock] = net
            return net
        sys.exit(f'no tick for clock {clock}')

    edits = []
    for index, (match, pins) in enumerate(flops):
        data = f'tick_data_{index}'
        cells.append(f'  \\$_MUX_  \\tick.data_{index}  (.A({pins["Q"]} ), .B({pins["D"]} ), '
                     f'.S({tick(pins["C"])}), .Y({data}));')
        rest = ''.join(f', .{pin}({net} )' for pin, net in pins.items() if pin not in ('C', 'D', 'Q'))
        edits.append((match, f'  {match.group(1)}  {match.group(2)} (.C(gclk), .D({data}){rest}, .Q({pins["Q"]} ));\n'))
    edits += [(match, '') for match, _ in gates.values()]
    for match, replacement in sorted(edits, key=lambda edit: -edit[0].start()):
        body = body[:match.start()] + replacement + body[match.end():]

    wires = sorted({net for cell in cells for net in re.findall(r'\((tick_\w+)\)', cell)})
    inputs = ['gclk'] + sorted(set(clock.split('=')[1] for clock in clocks))
    body = ''.join(f'  input {name};\n' for name in inputs) + ''.join(f'  wire {wire};\n' for wire in wires) + body
    return add_ports(header, inputs) + add_cells(body, cells), \
        f'{len(flops)} flops on one clock, {len(gates)} clock gates dropped'


# HOLD MONITOR
# Outputs and macro inputs are forced low from the moment the reset pin falls after the clock has sampled it high,
# and from the third rise of the fast clock within one period of the clock. The monitor flops have no reset, so a
# power-up that masks at once passes trivially, and the claim rests on the power-up in which both monitors are clear.
def monitor(clock, reset, fast):
    cells = [
        gate('NOT', 'hold.low', 'hold_low', reset),
        gate('NOT', 'hold.unseen', 'hold_unseen', 'hold_seen'),
        gate('AND', 'hold.still', 'hold_still', 'hold_unseen', 'hold_low'),
        gate('NOT', 'hold.seen_next', 'hold_seen_next', 'hold_still'),
        flop('DFF_P', 'hold.seen', clock, 'hold_seen_next', 'hold_seen'),
        gate('AND', 'hold.fall', 'hold_fall', 'hold_seen', 'hold_low'),
        flop('DFF_PP1', 'hold.fallen', clock, 'hold_fallen', 'hold_fallen', 'hold_fall'),
        gate('NOT', 'hold.not_fall', 'hold_not_fall', 'hold_fall'),
        gate('NOT', 'hold.not_fallen', 'hold_not_fallen', 'hold_fallen'),
        gate('AND', 'hold.reset_ok', 'hold_reset_ok', 'hold_not_fall', 'hold_not_fallen'),
    ]
    if not fast:
        return cells + [gate('BUF', 'hold.ok', 'hold_ok', 'hold_reset_ok')]

    # fast clock rises since the last rise of the clock, counted to 3
    return cells + [
        gate('NOT', 'hold.toggle_next', 'hold_toggle_next', 'hold_toggle'),
        flop('DFF_P', 'hold.toggle', clock, 'hold_toggle_next', 'hold_toggle'),
        flop('DFF_P', 'hold.sampled', fast, 'hold_toggle', 'hold_sampled'),
        gate('XOR', 'hold.new', 'hold_new', 'hold_toggle', 'hold_sampled'),
        gate('NOT', 'hold.old', 'hold_old', 'hold_new'),
        gate('NOT', 'hold.count0_low', 'hold_count0_low', 'hold_count0'),
        gate('NOT', 'hold.count1_low', 'hold_count1_low', 'hold_count1'),
        gate('AND', 'hold.zero', 'hold_zero', 'hold_count0_low', 'hold_count1_low'),
        gate('NOT', 'hold.some', 'hold_some', 'hold_zero'),
        gate('AND', 'hold.one', 'hold_one', 'hold_count0', 'hold_count1_low'),
        gate('AND', 'hold.one_old', 'hold_one_old', 'hold_one', 'hold_old'),
        gate('NOT', 'hold.count0_next', 'hold_count0_next', 'hold_one_old'),
        gate('AND', 'hold.count1_next', 'hold_count1_next', 'hold_old', 'hold_some'),
        flop('DFF_P', 'hold.count0', fast, 'hold_count0_next', 'hold_count0'),
        flop('DFF_P', 'hold.count1', fast, 'hold_count1_next', 'hold_count1'),
        gate('AND', 'hold.over', 'hold_over', 'hold_old', 'hold_count1'),
        gate('NOT', 'hold.over_low', 'hold_over_low', 'hold_over'),
        gate('NOT', 'hold.raced_low', 'hold_raced_low', 'hold_raced'),
        gate('AND', 'hold.calm', 'hold_calm', 'hold_over_low', 'hold_raced_low'),
        gate('NOT', 'hold.raced_next', 'hold_raced_next', 'hold_calm'),
        flop('DFF_P', 'hold.raced', fast, 'hold_raced_next', 'hold_raced'),
        gate('AND', 'hold.ok', 'hold_ok', 'hold_reset_ok', 'hold_raced_low'),
    ]


def box_inputs(liberty):
    text = open(liberty).read()
    directions = {}
    for match in re.finditer(r'\b(bus|pin)\s*\(\s*(\w+)\s*\)\s*\{', text):
        directions.setdefault(match.group(2), re.search(r'direction\s*:\s*(\w+)', text[match.end():]).group(1))
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
    return cell, {pin for pin, direction in directions.items() if direction == 'input'}


def hold(text, clock, reset, fast, liberties):
    header, body = split(text)
    outputs = {match.group(4): (int(match.group(2)), int(match.group(3))) if match.group(1) else None
               for match in OUTPUT.finditer(body)}
    cells = monitor(clock, reset, fast)
    wires = sorted({net for cell in cells for net in re.findall(r'\((hold_\w+)\)', cell)})
    declarations = [f'  wire {wire};' for wire in wires]

    # outputs
    body = OUTPUT.sub(lambda match: f'  wire {match.group(1) or ""}held_{match.group(4)};\n', body)
    body = NAME.sub(lambda match: 'held_' + match.group(2) if match.group(2) in outputs else match.group(0), body)
    for name, width in outputs.items():
        declarations.append(f'  output {"[%d:%d] " % width if width else ""}{name};')
        for bit in [f'[{bit}]' for bit in range(min(width), max(width) + 1)] if width else ['']:
            cells.append(gate('AND', f'hold.port.{name}{bit} ', f'{name}{bit}', f'held_{name}{bit}', 'hold_ok'))
    held = sum(1 for cell in cells if '\\hold.port.' in cell)

    # macro inputs
    boxes = dict(box_inputs(liberty) for liberty in liberties)

    def mask_box(match):
        instance = match.group(2).strip()[1:]

        def mask_pin(pin):
            if pin.group(1) not in boxes[match.group(1)]:
                return pin.group(0)
            nets = []
            for index, item in enumerate(ITEM.findall(pin.group(2))):
                net = f'\\hold.pin.{instance}.{pin.group(1)}.{index} '
                declarations.append(f'  wire {net};')
                cells.append(gate('AND', f'hold.mask.{instance}.{pin.group(1)}.{index} ', net, item.strip() + ' ',
                                  'hold_ok'))
                nets.append(net)
            return f'.{pin.group(1)}(' + ('{ ' + ', '.join(nets) + ' }' if len(nets) > 1 else nets[0]) + ')'

        connections = re.sub(r'\.(\w+)\((.*)\)', mask_pin, match.group(3))
        return f'  {match.group(1)} {match.group(2)} (\n{connections}  );\n'

    box = re.compile(r'^  (' + '|'.join(boxes) + r') (\\\S+ ) \(\n((?:    [^\n]*\n)+?)  \);\n', re.M)
    body = box.sub(mask_box, body)
    pins = sum(1 for cell in cells if '\\hold.mask.' in cell)
    body = '\n'.join(declarations) + '\n' + add_cells(body, cells)
    return header + body, f'{held} output bits and {pins} macro input bits held'


if __name__ == '__main__':
    action, source, target = sys.argv[1:4]
    text = open(source).read()
    if action == 'cut':
        text, note = cut(text, int(sys.argv[4]), sys.argv[5:])
    elif action == 'ticks':
        text, note = ticks(text, sys.argv[4:])
    elif action == 'drop':
        text, note = drop(text, sys.argv[4:])
    elif action == 'expose':
        text, note = expose(text, sys.argv[4:])
    elif action == 'hold':
        clock, reset, fast = sys.argv[4:7]
        text, note = hold(text, clock, reset, None if fast == '-' else fast, sys.argv[7:])
    else:
        sys.exit(f'unknown action {action}')
    open(target, 'w').write(text)
    print(f'{source}: {note}')
