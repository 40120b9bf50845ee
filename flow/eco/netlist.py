import itertools
import random
import re


class Failure(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    words = LIBERTY_TOKEN.findall(text)
    root = ('root', [], {}, [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ''
        if following == ':':
            # Some kit files leave out the semicolon, so a value is one word.
            stack[-1][2][word] = words[position + 2].strip('"')
            position += 3
            if position < len(words) and words[position] == ';':
                position += 1
        elif following == '(':
            end = words.index(')', position)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ',']
            if end + 1 < len(words) and words[end + 1] == '{':
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < len(words) and words[end + 1] == ';' else end + 1
        else:
            position += 1
    return root


EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")


def truth_table(expression, inputs):
    """Truth table of a Liberty function over the inputs, as an integer."""
    width = 1 << len(inputs)
    full = (1 << width) - 1
    variables = {}
    for index, name in enumerate(inputs):
        table = 0
        for row in range(width):
            if row >> index & 1:
                table |= 1 << row
        variables[name] = table
    words = EXPRESSION_TOKEN.findall(expression)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def primary():
        nonlocal position
        word = peek()
        position += 1
        if word == '(':
            value = disjunction()
            position += 1
        elif word == '!':
            value = full & ~primary()
        elif word == '0':
            value = 0
        elif word == '1':
            value = full
        elif word in variables:
            value = variables[word]
        else:
            raise Failure(f'function "{expression}": unknown term {word}')
        while peek() == "'":
            position += 1
            value = full & ~value
        return value

    def exclusive():
        nonlocal position
        value = primary()
        while peek() == '^':
            position += 1
            value ^= primary()
        return value

    def conjunction():
        nonlocal position
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                position += 1
            value &= exclusive()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while peek() in ('+', '|'):
            position += 1
            value |= conjunction()
        return value

    return disjunction()


def read_liberty(paths):
    """Cell name to a description of its kind and pins."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(handle.read())
        for library in root[3]:
            types = {group[1][0]: group[2] for group in library[3] if group[0] == 'type'}
            for group in library[3]:
                if group[0] == 'cell':
                    cells[group[1][0]] = describe_cell(group, types)
    return cells


def describe_cell(group, types):
    name = group[1][0]
    pins = {}
    scan_pins = set()
    for child in group[3]:
        if child[0] == 'pin':
            for pin in child[1]:
                pins[pin] = child[2]
        elif child[0] == 'bus':
            bus_type = types.get(child[2].get('bus_type'))
            if bus_type is None:
                raise Failure(f'{name}: bus {child[1][0]} has no known type')
            first, last = int(bus_type['bit_from']), int(bus_type['bit_to'])
            for bit in range(min(first, last), max(first, last) + 1):
                pins[f'{child[1][0]}[{bit}]'] = child[2]
        elif child[0] == 'test_cell':
            for test_pin in child[3]:
                if test_pin[0] == 'pin' and test_pin[2].get('signal_type') in ('test_scan_in', 'test_scan_enable'):
                    scan_pins.update(test_pin[1])
    inputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'input']
    outputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'output']
    clocks = {pin for pin, attributes in pins.items()
              if attributes.get('clock') == 'true' or attributes.get('clock_gate_clock_pin') == 'true'}
    kinds = {child[0] for child in group[3]}
    cell = {'inputs': inputs, 'outputs': outputs, 'clocks': clocks, 'scan': scan_pins}
    if 'clock_gating_integrated_cell' in group[2]:
        cell['kind'] = 'state'
    elif 'ff' in kinds or 'latch' in kinds:
        cell['kind'] = 'state'
        cell['register'] = True
    elif not outputs:
        cell['kind'] = 'physical'
    elif any('function' not in pins[pin] for pin in outputs):
        cell['kind'] = 'state'
    else:
        cell['kind'] = 'logic'
        cell['tables'] = {pin: truth_table(pins[pin]['function'], inputs) for pin in outputs}
        if len(outputs) == 1 and not inputs:
            cell['kind'] = 'tie'
            cell['value'] = cell['tables'][outputs[0]] & 1
        elif len(outputs) == 1 and len(inputs) == 1:
            table = cell['tables'][outputs[0]]
            if table == 0b10:
                cell['kind'] = 'buffer'
            elif table == 0b01:
                cell['kind'] = 'inverter'
    return cell


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def register_name(instance):
    """Instance name of a register less the suffix that synthesis gives its kind."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


class Netlist:
    """Flat gate-level netlist: instances, their pins, and the nets between them."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}          # name: (cell, {pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
        words = VERILOG_TOKEN.findall(text)
        position = 0
        modules = 0

        def name_at(index):
            name = words[index]
            if name.startswith('\\'):
                name = name[1:]
            index += 1
            if index + 2 < len(words) and words[index] == '[' and words[index + 2] == ']':
                name += '[' + words[index + 1] + ']'
                index += 3
            return name, index

        def net_at(index):
            if re.match(r"\d+'[bB][01]$", words[index]):
                return "1'b" + words[index][-1], index + 1
            return name_at(index)

        def statement_end(index):
            while words[index] != ';':
                index += 1
            return index + 1

        while position < len(words):
            word = words[position]
            if word == 'module':
                modules += 1
                if modules > 1:
                    raise Failure(f'{path}: more than one module, the netlist must be flat')
                position = statement_end(position)
            elif word == 'endmodule':
                position += 1
            elif word in ('input', 'output', 'inout'):
                end = statement_end(position)
                declaration = words[position + 1:end - 1]
                low = high = None
                if declaration and declaration[0] == '[':
                    high, low = int(declaration[1]), int(declaration[3])
                    declaration = declaration[5:]
                for item in declaration:
                    if item == ',':
                        continue
                    item = item.lstrip('\\')
                    bits = [item] if high is None else [f'{item}[{bit}]' for bit in range(min(low, high), max(low, high) + 1)]
                    if word == 'input':
                        self.inputs.extend(bits)
                    elif word == 'output':
                        self.outputs.extend(bits)
                    else:
                        raise Failure(f'{path}: inout port {item} is not read')
                position = end
            elif word in ('wire', 'supply0', 'supply1', 'tri'):
                position = statement_end(position)
            elif word == 'assign':
                left, index = name_at(position + 1)
                if words[index] != '=':
                    raise Failure(f'{path}: assign to {left} is not a plain net alias')
                right, index = name_at(index + 1)
                self.aliases[left] = right
                position = statement_end(index)
            else:
                cell = word
                instance, index = name_at(position + 1)
                if words[index] != '(':
                    raise Failure(f'{path}: cannot read the statement at {cell} {instance}')
                index += 1
                pins = {}
                while words[index] != ')':
                    if words[index] == ',':
                        index += 1
                        continue
                    if words[index] != '.':
                        raise Failure(f'{path}: {instance} has a connection by order')
                    pin = words[index + 1]
                    index += 3
                    if words[index] == ')':
                        index += 1
                        continue
                    if words[index] == '{':
                        # A concatenation lists a bus pin from its highest bit down.
                        items = []
                        index += 1
                        while words[index] != '}':
                            if words[index] == ',':
                                index += 1
                                continue
                            item, index = net_at(index)
                            items.append(item)
                        index += 1
                        for bit, item in enumerate(reversed(items)):
                            pins[f'{pin}[{bit}]'] = item
                    else:
                        pins[pin], index = net_at(index)
                    if words[index] != ')':
                        raise Failure(f'{path}: {instance}.{pin} is not connected to one net')
                    index += 1
                index += 1
                if words[index] != ';':
                    raise Failure(f'{path}: {instance} does not end with ;')
                self.instances[instance] = (cell, pins)
                position = index + 1

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        """Driver and loads of every net."""
        self.driver = {}             # net: (instance, pin), or (None, port)
        self.loads = {}              # net: [(instance, pin)]
        for port in self.inputs:
            self.driver[port] = (None, port)
        for instance, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                raise Failure(f'{self.path}: no Liberty cell {cell_name} for {instance}')
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if pin in cell['outputs']:
                    if net in self.driver:
                        raise Failure(f'{self.path}: net {net} has several drivers')
                    self.driver[net] = (instance, pin)
                elif pin in cell['inputs']:
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise Failure(f'{self.path}: {instance} ({cell_name}) has no signal pin {pin}')
        for port in self.outputs:
            self.loads.setdefault(self.net(port), []).append((None, port))
        self.registers = {}          # register name (less its kind): instance
        for instance, (cell_name, pins) in self.instances.items():
            if self.cells[cell_name].get('register'):
                name = register_name(instance)
                if name in self.registers:
                    raise Failure(f'{self.path}: two registers named {name}')
                self.registers[name] = instance

    def kind(self, instance):
        return self.cells[self.instances[instance][0]]['kind']

    def endpoints(self, skip_ports=()):
        """Every pin that ends a cone: inputs of registers, clock gates and
        macros (scan pins aside) and output ports, by a name that both
        syntheses and the layout share."""
        points = {}
        for instance, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            if cell['kind'] != 'state':
                continue
            key = register_name(instance) if cell.get('register') else instance
            for pin in cell['inputs']:
                if pin in cell['scan']:
                    continue
                points[(key, pin)] = pins.get(pin)
        for port in self.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
                points[(None, port)] = self.net(port)
        return points


# SIGNATURES
class Signatures:
    """Structural signature of every net, shared between netlists so that
    equal numbers mean equal cones. Registers, clock gates, macros, ports
    and constants are the leaves. Buffers are transparent, inverter pairs
    cancel, and the inputs of a gate are put in the least order that its
    function allows, so that sizing, buffering and swaps of like pins leave
    a signature as it was."""

    def __init__(self):
        self.numbers = {}
        self.terms = []
        self.orders = {}

    def intern(self, term):
        number = self.numbers.get(term)
        if number is None:
            number = len(self.terms)
            self.numbers[term] = number
            self.terms.append(term)
        return number

    def symmetries(self, cell_name, cell, output):
        key = (cell_name, output)
        if key not in self.orders:
            inputs = cell['inputs']
            table = cell['tables'][output]
            width = 1 << len(inputs)
            orders = []
            for order in itertools.permutations(range(len(inputs))):
                permuted = 0
                for row in range(width):
                    source = 0
                    for place, index in enumerate(order):
                        if row >> place & 1:
                            source |= 1 << index
                    if table >> source & 1:
                        permuted |= 1 << row
                if permuted == table:
                    orders.append(order)
            self.orders[key] = orders
        return self.orders[key]

    def of(self, netlist):
        """Signature of every net of the netlist."""
        result = {}
        visiting = set()
        for start in list(netlist.driver) + list(netlist.loads):
            if start in result:
                continue
            stack = [(start, iter(self.children(netlist, start)))]
            visiting.add(start)
            while stack:
                net, pending = stack[-1]
                child = next(pending, None)
                if child is None:
                    stack.pop()
                    visiting.discard(net)
                    result[net] = self.signature(netlist, net, result)
                elif child in visiting:
                    raise Failure(f'{netlist.path}: combinational loop through {child}')
                elif child not in result:
                    visiting.add(child)
                    stack.append((child, iter(self.children(netlist, child))))
        return result

    def children(self, netlist, net):
        if net.startswith("1'b"):
            return []
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            return []
        cell_name, pins = netlist.instances[instance]
        cell = netlist.cells[cell_name]
        if cell['kind'] not in ('logic', 'buffer', 'inverter'):
            return []
        return [pins[name] for name in cell['inputs'] if name in pins]

    def signature(self, netlist, net, known):
        if net.startswith("1'b"):
            return self.intern(('constant', int(net[-1])))
        instance, pin = netlist.driver.get(net, (None, None))
        if pin is None:
            return self.intern(('undriven', netlist.path, net))
        if instance is None:
            return self.intern(('port', pin))
        cell_name, pins = netlist.instances[instance]
        cell = netlist.cells[cell_name]
        kind = cell['kind']
        if kind == 'tie':
            return self.intern(('constant', cell['value']))
        if kind == 'state':
            name = register_name(instance) if cell.get('register') else instance
            return self.intern(('leaf', name, pin))
        inputs = cell['inputs']
        if any(name not in pins for name in inputs):
            return self.intern(('open', netlist.path, net))
        values = [known[pins[name]] for name in inputs]
        if kind == 'buffer':
            return values[0]
        if kind == 'inverter':
            term = self.terms[values[0]]
            if term[0] == 'not':
                return term[1]
            return self.intern(('not', values[0]))
        orders = self.symmetries(cell_name, cell, pin)
        arranged = min(tuple(values[index] for index in order) for order in orders)
        return self.intern(('gate', (len(inputs), cell['tables'][pin])) + arranged)

    def simulate(self, width, seed):
        """Values of every term under the same random values of the leaves,
        width patterns at once. Children are always numbered before their
        parents, so one pass in order serves."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = []
        for term in self.terms:
            if term[0] == 'constant':
                value = mask if term[1] else 0
            elif term[0] == 'not':
                value = mask & ~values[term[1]]
            elif term[0] == 'gate':
                count, table = term[1]
                inputs = [values[child] for child in term[2:]]
                value = 0
                for row in range(1 << count):
                    if table >> row & 1:
                        product = mask
                        for index, input_value in enumerate(inputs):
                            product &= input_value if row >> index & 1 else mask & ~input_value
                        value |= product
            else:
                value = generator.getrandbits(width)
            values.append(value)
        return values
