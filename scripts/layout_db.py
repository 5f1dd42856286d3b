import gzip
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self):
        self.dbu = 1000
        self.macros = {}
        self.layer_width = {}
        self.layer_direction = {}
        self.vias = {}
        self.sites = {}

    def read(self, path):
        macro = None
        pin = None
        layer = None
        via = None
        via_layer = None
        site = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                    self.macros[words[1]] = macro
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site is not None and key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site is not None and len(words) > 1 and words[1] == site:
                    site = None
                elif key == "LAYER" and len(words) == 2 and macro is None and via is None:
                    layer = words[1]
                elif key == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                    via_layer = None
                elif via is not None and key == "LAYER":
                    via_layer = words[1]
                elif via is not None and key == "RECT" and via_layer:
                    numbers = [float(w) for w in words[1:5]]
                    self.vias[via].append((via_layer, numbers))
                elif key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "END" and macro is not None and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                    pin = None
                elif key == "END" and layer is not None and len(words) > 1 and words[1] == layer:
                    layer = None
                elif macro is not None:
                    if key == "CLASS" and pin is None:
                        macro["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "", "use": "", "centre": None}
                    elif key == "DIRECTION" and pin is not None:
                        macro["pins"][pin]["direction"] = words[1]
                    elif key == "USE" and pin is not None:
                        macro["pins"][pin]["use"] = words[1]
                    elif key == "RECT" and pin is not None and macro["pins"][pin]["centre"] is None:
                        numbers = [float(w) for w in words[1:5]]
                        macro["pins"][pin]["centre"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                    elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                        pin = None
                elif layer is not None:
                    if key == "WIDTH":
                        self.layer_width[layer] = float(words[1])
                    elif key == "DIRECTION":
                        self.layer_direction[layer] = words[1]
        return self


class Liberty:

    def __init__(self):
        self.cells = {}

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    cell = {"pins": {}, "ff": None, "latch": None, "next_state": ""}
                    self.cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = {"direction": "", "function": ""}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                match = re.match(r"(ff|latch)\s*\(\s*\"?([^\",)]+)\"?\s*,\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    cell[match.group(1)] = (match.group(2).strip(), match.group(3).strip())
                match = re.match(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", text)
                if match and cell is not None:
                    cell["next_state"] = match.group(2).strip()
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match and pin is not None:
                    pin[match.group(1)] = match.group(2).strip()
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        return self


class Def:
    def __init__(self, path):
        self.path = path
        self.design = ""
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}
        self._read()

    def _statements(self, handle, first_line):
        buffer = [first_line]
        for line in handle:
            if line.startswith("END "):
                if "".join(buffer).strip():
                    yield " ".join(buffer)
                return
            buffer.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(buffer)
                buffer = []

    def _read(self):
        with open_text(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "DESIGN":
                    self.design = words[1]
                elif key == "UNITS":
                    self.dbu = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    self.rows.append(self._row(words))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    for statement in self._statements(handle, ""):
                        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                        if not tokens or tokens[0] != "-":
                            continue
                        if key == "COMPONENTS":
                            self._component(tokens)
                        elif key == "PINS":
                            self._pin(tokens)
                        elif key == "NETS":
                            self._net(tokens, self.nets)
                        elif key == "SPECIALNETS":
                            self._net(tokens, self.special_nets)
                        else:
                            self.vias[tokens[1]] = tokens[2:]

    def _row(self, words):
        site = words[2]
        x, y = int(words[3]), int(words[4])
        count_x = int(words[7])
        count_y = int(words[9])
        step_x = int(words[11]) if len(words) > 11 else 0
        step_y = int(words[12]) if len(words) > 12 else 0
        return {"site": site, "x": x, "y": y, "count_x": count_x, "count_y": count_y,
                "step_x": step_x, "step_y": step_y}

    def _component(self, tokens):
        name = tokens[1]
        master = tokens[2]
        status = ""
        location = None
        orient = "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "UNPLACED") and tokens[index - 1] == "+":
                status = token
                if token != "UNPLACED":
                    location = (int(tokens[index + 2]), int(tokens[index + 3]))
                    orient = tokens[index + 5]
        self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}

    def _pin(self, tokens):
        pin = {"net": "", "direction": "", "use": "", "location": None}
        for index, token in enumerate(tokens[:-1]):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                pin["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
        self.pins[tokens[1]] = pin

    def _net(self, tokens, table):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        net = {"connections": connections, "use": "", "routing": []}
        segment = None
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following in ("SHAPE", "MASK"):
                index += 3
                continue
            if token == "+" and following not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT"):
                segment = None
                if following == "USE":
                    net["use"] = tokens[index + 2]
                index += 2
                continue
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                segment = {"layer": tokens[index + 1], "width": None, "points": [], "vias": [], "rects": []}
                net["routing"].append(segment)
                index += 2
                if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    segment["width"] = int(tokens[index])
                    index += 1
                continue
            elif token == "RECT" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                numbers = [int(t) for t in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", t)][:4]
                net["routing"].append({"layer": layer, "width": 0, "points": [], "vias": [],
                                       "rects": [tuple(numbers)]})
                segment = None
                index += 10
                continue
            elif segment is not None:
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    previous = segment["points"][-1] if segment["points"] else (0, 0)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    segment["points"].append((x, y))
                    index = end + 1
                    continue
                if token == "RECT":
                    numbers = [int(t) for t in tokens[index + 1:index + 9] if re.fullmatch(r"-?\d+", t)][:4]
                    origin = segment["points"][-1] if segment["points"] else (0, 0)
                    segment["rects"].append((origin[0] + numbers[0], origin[1] + numbers[1],
                                             origin[0] + numbers[2], origin[1] + numbers[3]))
                    index += 7
                    continue
                if token == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    if segment["vias"]:
                        via, point, _ = segment["vias"][-1]
                        segment["vias"][-1] = (via, point, (count_x, count_y, step_x, step_y))
                    index += 7
                    continue
                if token in ("STYLE", "MASK", "TAPERRULE"):
                    index += 2
                    continue
                if token in ("+", "TAPER", "VIRTUAL", ";") or re.fullmatch(r"-?\d+", token):
                    index += 1
                    continue
                if segment["points"]:
                    segment["vias"].append((token, segment["points"][-1], None))
            index += 1
        table[name] = net

    def core_box(self, site_size):
        width, height = (round(v * self.dbu) for v in site_size)
        boxes = []
        for row in self.rows:
            step_x = row["step_x"] or width
            step_y = row["step_y"] or height
            boxes.append((row["x"], row["y"], row["x"] + (row["count_x"] - 1) * step_x + width,
                          row["y"] + (row["count_y"] - 1) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def footprint(component, macro, dbu):
    x, y = component["location"]
    width, height = (round(v * dbu) for v in macro["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_position(component, macro, pin, dbu):
    x, y = component["location"]
    width, height = macro["size"]
    centre = macro["pins"].get(pin, {}).get("centre")
    if centre is None:
        centre = (width / 2, height / 2)
    px, py = centre
    orient = component["orient"]
    if orient == "S":
        px, py = width - px, height - py
    elif orient == "FN":
        px = width - px
    elif orient == "FS":
        py = height - py
    elif orient != "N":
        px, py = width / 2, height / 2
    return (x + round(px * dbu), y + round(py * dbu))


def via_rects(name, layer, def_vias, lef):
    # rectangles relative to the via's origin, in DEF units
    if name in def_vias:
        tokens = def_vias[name]
        rects = []
        if "VIARULE" in tokens:
            value = lambda key, count: [int(v) for v in tokens[tokens.index(key) + 1:tokens.index(key) + 1 + count]]
            layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            cut_x, cut_y = value("CUTSIZE", 2)
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, cols = value("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            if layer == layers[0]:
                rects.append((-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y))
            if layer == layers[2]:
                rects.append((-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))
            return rects
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT" and tokens[index + 1] == layer:
                numbers = [int(t) for t in tokens[index + 2:index + 10] if re.fullmatch(r"-?\d+", t)][:4]
                rects.append(tuple(numbers))
            index += 1
        return rects
    if name in lef.vias:
        scale = 1000
        return [tuple(v * scale for v in numbers) for via_layer, numbers in lef.vias[name] if via_layer == layer]
    raise KeyError(f"via {name} has no definition")


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!'()*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = value != both()
            else:
                value = both() or value
        return value

    return either()
