import re

EDGES = ("west", "north", "east", "south")


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def base(self):
        return re.sub(r"\[\d+\]$", "", self.name)

    @property
    def index(self):
        found = re.search(r"\[(\d+)\]$", self.name)
        return int(found.group(1)) if found else None


def read(path):
    """The first macro of a LEF file, with its pins and obstructions in um."""
    abstract = Abstract()
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if abstract.name is not None:
                    break
                abstract.name = words[1]
            elif abstract.name is None:
                continue
            elif key == "SIZE":
                abstract.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = Pin(words[1])
                if pin.name in abstract.pins:
                    raise ValueError(f"{path}:{number}: pin {pin.name} appears twice")
                abstract.pins[pin.name] = pin
            elif key == "OBS":
                in_obstruction = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if len(box) != 4:
                    raise ValueError(f"{path}:{number}: unreadable RECT")
                if in_obstruction:
                    abstract.obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin.shapes.append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
                pin = None
            elif key == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif key == "END" and len(words) > 1 and words[1] == abstract.name:
                break
    if abstract.name is None or abstract.size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return abstract


def edge(box, size, tolerance=1e-4):
    """The die edge that a pin shape touches, or None when it touches none or more than one."""
    touched = []
    if abs(box[0]) < tolerance:
        touched.append("west")
    if abs(box[2] - size[0]) < tolerance:
        touched.append("east")
    if abs(box[1]) < tolerance:
        touched.append("south")
    if abs(box[3] - size[1]) < tolerance:
        touched.append("north")
    return touched[0] if len(touched) == 1 else None


def along(box, side):
    """Centre of a pin shape along its edge."""
    if side in ("west", "east"):
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2
