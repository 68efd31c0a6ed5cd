import re
import sys

SIMPLE = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}


def verilog(name):
    return name if SIMPLE.match(name) else '\\' + name + ' '


def rewire(text, instance, pin, net):
    pattern = re.compile(r'^ \w+ ' + re.escape(verilog(instance)) + r' ?\((.*?)\);\n', re.M | re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f'no instance {instance}')
    pins = found.group(1)
    old = re.search(r'\.' + pin + r'\(([^()]*)\)', pins)
    if old:
        pins = pins[:old.start(1)] + verilog(net) + pins[old.end(1):]
        was = old.group(1).strip()
    else:
        pins = f'.{pin}({verilog(net)}),\n    ' + pins.lstrip()
        was = 'open'
    start, end = found.span(1)
    print(f'{instance} {pin}: {was} -> {verilog(net).strip()}')
    return text[:start] + pins + text[end:]


# NEW NETS
# A net that no wire or port declares yet is declared after the last wire, and must be driven by a moved output pin,
# so that a misspelt name fails here rather than leave a pin floating.
def declare(text, connections):
    declarations = re.findall(r'^ (?:wire|input|output)(?: \[\d+:\d+\])? (\S+ ?);', text, re.M)
    known = {name.rstrip(' ') for name in declarations}
    missing = sorted({net for _, _, net in connections
                      if verilog(net).rstrip(' ') not in known and re.sub(r'\[\d+\]$', '', net) not in known})
    driven = {net for _, pin, net in connections if pin in OUTPUTS}
    for net in missing:
        if net not in driven:
            sys.exit(f'no net {net}, and no output pin is moved to it')
    if not missing:
        return text
    last = list(re.finditer(r'^ wire [^\n]*;\n', text, re.M))[-1]
    lines = ''.join(f' wire {verilog(net)};\n' for net in missing)
    return text[:last.end()] + lines + text[last.end():]


if __name__ == '__main__':
    source, target = sys.argv[1:3]
    text = open(source).read()
    connections = []
    for argument in sys.argv[3:]:
        place, net = argument.rsplit('=', 1)
        instance, pin = place.rsplit('/', 1)
        connections.append((instance, pin, net))
    text = declare(text, connections)
    for instance, pin, net in connections:
        text = rewire(text, instance, pin, net)
    open(target, 'w').write(text)
