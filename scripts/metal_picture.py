#!/usr/bin/env python3
# ==============================================================
# metal_picture.py   top picture of a metal-only change
# ==============================================================

import argparse
import math
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

DBU = 0.01
BOUNDARY = (189, 4)
FONT_DIR = '/usr/share/fonts/truetype/dejavu'

# Drawing order, bottom first
STYLES = [
    ('die',      0xf4f4f4),
    ('slice',    0xdbe4ef),
    ('sram',     0xc4c4c4),
    ('cell',     0xe2e2e2),
    ('spare',    0xf3bd4f),
    ('used',     0xf7c6c6),
    ('outline',  0x505050),
    ('strong',   0xd42020),
    ('Metal1',   0x2563d9),
    ('Metal2',   0x15a046),
    ('Metal3',   0x9a34e0),
    ('via',      0x111111),
    ('line',     0x303030),
    ('paper',    0xffffff),
    ('text',     0x000000),
]
WIRE_LAYERS = ('Metal1', 'Metal2', 'Metal3')
WIRE_WIDTH = 1.6
VIA_SIZE = 2.6


# --------------------------------------------------------------
# Text as polygons from a TrueType font
# --------------------------------------------------------------

# The standalone view draws no placed text, and the built-in stroke font of
# the layout database has capitals only, so labels are filled outlines.
class Font:
    def __init__(self, path):
        with open(path, 'rb') as stream:
            self.data = stream.read()
        count = self.u16(4)
        self.tables = {}
        for index in range(count):
            tag, _, offset, _ = struct.unpack_from('>4sIII', self.data, 12 + 16 * index)
            self.tables[tag.decode('latin-1')] = offset
        head = self.tables['head']
        self.em = self.u16(head + 18)
        self.long_loca = self.i16(head + 50) == 1
        self.metrics = self.u16(self.tables['hhea'] + 34)
        self.cmap = self.find_cmap()
        self.glyphs = {}

    def u16(self, offset):
        return struct.unpack_from('>H', self.data, offset)[0]

    def i16(self, offset):
        return struct.unpack_from('>h', self.data, offset)[0]

    def find_cmap(self):
        base = self.tables['cmap']
        for index in range(self.u16(base + 2)):
            platform, encoding, offset = struct.unpack_from('>HHI', self.data, base + 4 + 8 * index)
            if (platform, encoding) in ((3, 1), (0, 3)) and self.u16(base + offset) == 4:
                return base + offset
        raise SystemExit('no Unicode character map in the font')

    def glyph_index(self, code):
        table = self.cmap
        segments = self.u16(table + 6) // 2
        ends = table + 14
        starts = ends + 2 * segments + 2
        deltas = starts + 2 * segments
        ranges = deltas + 2 * segments
        for segment in range(segments):
            if self.u16(ends + 2 * segment) < code:
                continue
            start = self.u16(starts + 2 * segment)
            if start > code:
                return 0
            delta = self.u16(deltas + 2 * segment)
            shift = self.u16(ranges + 2 * segment)
            if shift == 0:
                return (code + delta) & 0xffff
            glyph = self.u16(ranges + 2 * segment + shift + 2 * (code - start))
            return (glyph + delta) & 0xffff if glyph else 0
        return 0

    def advance(self, glyph):
        hmtx = self.tables['hmtx']
        return self.u16(hmtx + 4 * min(glyph, self.metrics - 1))

    def location(self, glyph):
        loca = self.tables['loca']
        if self.long_loca:
            return struct.unpack_from('>II', self.data, loca + 4 * glyph)
        return 2 * self.u16(loca + 2 * glyph), 2 * self.u16(loca + 2 * glyph + 2)

    def contours(self, glyph):
        start, end = self.location(glyph)
        if start == end:
            return []
        offset = self.tables['glyf'] + start
        count = self.i16(offset)
        if count < 0:
            return self.composite(offset + 10)

        ends = [self.u16(offset + 10 + 2 * k) for k in range(count)]
        points = ends[-1] + 1
        position = offset + 10 + 2 * count
        position += 2 + self.u16(position)
        flags = []
        while len(flags) < points:
            flag = self.data[position]
            position += 1
            repeat = 1
            if flag & 8:
                repeat += self.data[position]
                position += 1
            flags += [flag] * repeat

        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value = 0
            values = []
            for flag in flags[:points]:
                if flag & short:
                    step = self.data[position]
                    position += 1
                    value += step if flag & same else -step
                elif not flag & same:
                    value += self.i16(position)
                    position += 2
                values.append(value)
            coordinates.append(values)

        outlines = []
        first = 0
        for last in ends:
            outlines.append([(coordinates[0][k], coordinates[1][k], flags[k] & 1) for k in range(first, last + 1)])
            first = last + 1
        return outlines

    def composite(self, position):
        outlines = []
        more = True
        while more:
            flags, glyph = struct.unpack_from('>HH', self.data, position)
            position += 4
            if flags & 1:
                dx, dy = struct.unpack_from('>hh', self.data, position)
                position += 4
            else:
                dx, dy = struct.unpack_from('>bb', self.data, position)
                position += 2
            if not flags & 2:
                dx = dy = 0
            xx, xy, yx, yy = 1.0, 0.0, 0.0, 1.0
            if flags & 8:
                xx = yy = self.i16(position) / 16384
                position += 2
            elif flags & 0x40:
                xx, yy = (self.i16(position + 2 * k) / 16384 for k in range(2))
                position += 4
            elif flags & 0x80:
                xx, xy, yx, yy = (self.i16(position + 2 * k) / 16384 for k in range(4))
                position += 8
            for outline in self.contours(glyph):
                outlines.append([(xx * x + yx * y + dx, xy * x + yy * y + dy, on) for x, y, on in outline])
            more = flags & 0x20
        return outlines

    # Quadratic segments are flattened into four steps, and overlapping
    # contours are combined even-odd, which holds for the DejaVu outlines.
    def region(self, code):
        if code in self.glyphs:
            return self.glyphs[code]
        glyph = self.glyph_index(code)
        shape = db.Region()
        for outline in self.contours(glyph):
            ring = []
            points = len(outline)
            start = next((k for k in range(points) if outline[k][2]), None)
            if start is None:
                x0, y0, _ = outline[0]
                x1, y1, _ = outline[1]
                outline = [((x0 + x1) / 2, (y0 + y1) / 2, 1)] + outline[1:] + outline[:1]
                start = 0
            outline = outline[start:] + outline[:start]
            current = outline[0][:2]
            ring.append(current)
            k = 1
            while k <= len(outline):
                x, y, on = outline[k % len(outline)]
                if on:
                    current = (x, y)
                    ring.append(current)
                    k += 1
                    continue
                nx, ny, non = outline[(k + 1) % len(outline)]
                target = (nx, ny) if non else ((x + nx) / 2, (y + ny) / 2)
                for step in range(1, 5):
                    t = step / 4
                    ring.append(((1 - t) ** 2 * current[0] + 2 * t * (1 - t) * x + t * t * target[0],
                                 (1 - t) ** 2 * current[1] + 2 * t * (1 - t) * y + t * t * target[1]))
                current = target
                k += 2 if non else 1
            polygon = db.Polygon([db.Point(round(x), round(y)) for x, y in ring])
            shape ^= db.Region(polygon)
        self.glyphs[code] = (shape, self.advance(glyph))
        return self.glyphs[code]

    def width(self, string, size):
        return sum(self.region(ord(c))[1] for c in string) * size / self.em

    def text(self, string):
        shape = db.Region()
        pen = 0
        for character in string:
            glyph, advance = self.region(ord(character))
            shape += glyph.moved(pen, 0)
            pen += advance
        return shape


# --------------------------------------------------------------
# Canvas in pixels, y up
# --------------------------------------------------------------

class Canvas:
    def __init__(self, fonts):
        self.fonts = fonts
        self.layers = {name: db.Region() for name, _ in STYLES}

    def add(self, layer, shape, clip=None):
        region = shape if isinstance(shape, db.Region) else db.Region(shape)
        if isinstance(clip, db.DBox):
            clip = db.Region(clip.to_itype(DBU))
        if clip is not None:
            region = region & clip
        self.layers[layer] += region

    def box(self, layer, x1, y1, x2, y2, clip=None):
        self.add(layer, db.DBox(x1, y1, x2, y2).to_itype(DBU), clip)

    def frame(self, layer, box, width, clip=None):
        outer = db.Region(box.to_itype(DBU))
        inner = db.Region(box.enlarged(-width, -width).to_itype(DBU))
        self.add(layer, outer - inner, clip)

    def path(self, layer, points, width, clip=None, extend=True):
        ext = width / 2 if extend else 0
        path = db.DPath([db.DPoint(x, y) for x, y in points], width, ext, ext)
        self.add(layer, path.polygon().to_itype(DBU), clip)

    def dashes(self, layer, x1, x2, y, width, dash=8, gap=5):
        x = x1
        while x < x2:
            self.box(layer, x, y - width / 2, min(x + dash, x2), y + width / 2)
            x += dash + gap

    def text_width(self, string, size, style='sans'):
        return self.fonts[style].width(string, size)

    # Anchor is l, c or r, at the baseline; returns the right end.
    def text(self, string, x, y, size, anchor='l', style='sans', paper=False, angle=0):
        font = self.fonts[style]
        width = font.width(string, size)
        start = {'l': 0, 'c': width / 2, 'r': width}[anchor]
        place = db.DCplxTrans(1, angle, False, x, y) * db.DCplxTrans(-start, 0)
        if paper:
            self.add('paper', (place * db.DBox(-2, -0.3 * size, width + 2, 0.85 * size)).to_itype(DBU))
        to_dbu = db.DCplxTrans(1 / DBU) * place * db.DCplxTrans(size / font.em)
        self.add('text', font.text(string).transformed(db.ICplxTrans(to_dbu)))
        return x - start + width

    def save(self, path, width, height, out_width):
        view = lay.LayoutView()
        index = view.create_layout(True)
        layout = view.cellview(index).layout()
        layout.dbu = DBU
        top = layout.create_cell('picture')
        for number, (name, color) in enumerate(STYLES, 1):
            top.shapes(layout.layer(number, 0)).insert(self.layers[name].merged())
            node = lay.LayerPropertiesNode()
            node.source = f'{number}/0@{index + 1}'
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.select_cell(top.cell_index(), index)
        view.set_config('background-color', '#ffffff')
        view.set_config('grid-visible', 'false')
        view.max_hier()
        out_height = round(height * out_width / width)
        view.save_image_with_options(path, out_width, out_height, 0, 3, 0, db.DBox(0, 0, width, height), False)
        return out_height


class Frame:
    def __init__(self, window, scale, left, bottom):
        self.window = window
        self.scale = scale
        self.left = left
        self.bottom = bottom
        self.panel = db.DBox(left, bottom, left + window.width() * scale, bottom + window.height() * scale)

    def point(self, x, y):
        return (self.left + (x - self.window.left) * self.scale,
                self.bottom + (y - self.window.bottom) * self.scale)

    def box(self, box):
        return db.DBox(db.DPoint(*self.point(box.left, box.bottom)), db.DPoint(*self.point(box.right, box.top)))


# --------------------------------------------------------------
# Design data
# --------------------------------------------------------------

def section(text, name):
    start = text.find(f'\n{name} ')
    end = text.find(f'\nEND {name}', start)
    if start < 0 or end < 0:
        raise SystemExit(f'no {name} section in the DEF')
    return text[start:end]


def read_components(text):
    components = {}
    pattern = re.compile(r'^\s*- (\S+) (\S+)[^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', re.M)
    for match in pattern.finditer(section(text, 'COMPONENTS')):
        name, cell, x, y, orient = match.groups()
        components[name] = (cell, int(x), int(y), orient)
    return components


# Wire segments by layer, RECT patches and via points of one net
def read_routing(statement, units):
    wires = {}
    rects = []
    vias = []
    start = statement.find('+ ROUTED')
    if start < 0:
        return wires, rects, vias
    words = statement[start + 2:].replace('(', ' ( ').replace(')', ' ) ').split()
    layer = None
    last = None
    k = 0
    while k < len(words):
        word = words[k]
        if word == '+':
            break
        if word in ('ROUTED', 'NEW'):
            layer = words[k + 1]
            last = None
            k += 2
        elif word == '(':
            end = words.index(')', k)
            values = words[k + 1:end]
            x = last[0] if values[0] == '*' else int(values[0]) / units
            y = last[1] if values[1] == '*' else int(values[1]) / units
            if last is not None:
                wires.setdefault(layer, []).append((last, (x, y)))
            last = (x, y)
            k = end + 1
        elif word == 'RECT':
            dx1, dy1, dx2, dy2 = (int(v) / units for v in words[k + 2:k + 6])
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            k += 7
        elif word == 'VIRTUAL':
            last = None
            k += 1
        elif word in ('MASK', 'STYLE', 'TAPERRULE'):
            k += 2
        elif word in ('TAPER', 'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
            k += 1
        else:
            vias.append(last)
            k += 1
    return wires, rects, vias


def read_list(path):
    with open(path) as stream:
        return [line.rstrip('\n') for line in stream if line.strip() and not line.startswith('#')]


def cell_sizes(path):
    load = db.LoadLayoutOptions()
    load.layer_map = db.LayerMap()
    load.layer_map.map(db.LayerInfo(*BOUNDARY), 0)
    load.create_other_layers = False
    layout = db.Layout()
    layout.read(path, load)
    boundary = layout.layer(*BOUNDARY)
    sizes = {}
    for cell in layout.each_cell():
        box = cell.dbbox_per_layer(boundary)
        if box.empty():
            box = cell.dbbox()
        sizes[cell.name] = (box.width(), box.height())
    return sizes, layout.top_cell().name


def placed_box(name):
    cell, x, y, orient = components[name]
    width, height = sizes[cell]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


# --------------------------------------------------------------
# Options and inputs
# --------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_path', required=True)
parser.add_argument('--gds', required=True)
parser.add_argument('--used', required=True)
parser.add_argument('--nets', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--mark', action='append', default=[], help='INSTANCE=LABEL')
parser.add_argument('--width', type=int, default=1200)
parser.add_argument('--margin', type=float, default=12.0)
parser.add_argument('--font-dir', default=FONT_DIR)
options = parser.parse_args()

with open(options.def_path) as stream:
    text = stream.read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die_numbers = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
die = db.DBox(*die_numbers)
components = read_components(text)
sizes, gds_top = cell_sizes(options.gds)
design = re.search(r'^DESIGN (\S+) ;', text, re.M).group(1)
if gds_top != design:
    raise SystemExit(f'{options.gds} holds {gds_top}, the DEF holds {design}')
missing = {cell for cell, _, _, _ in components.values()} - set(sizes)
if missing:
    raise SystemExit(f'cells missing from {options.gds}: {" ".join(sorted(missing))}')

slices = sorted(name for name, entry in components.items() if entry[0] == 'nbldpc_slice')
srams = sorted(name for name, entry in components.items() if entry[0].startswith('RM_IHPSG13'))

clusters = {}
for name in components:
    match = re.match(r'(spare_\d+)_', name)
    if match:
        clusters.setdefault(match.group(1), []).append(name)

used = []
for line in read_list(options.used):
    instance, cell, role = line.split('\t')
    if instance not in components:
        raise SystemExit(f'used spare {instance} is not in {options.def_path}')
    if components[instance][0] != cell:
        raise SystemExit(f'used spare {instance} is {components[instance][0]} in the DEF, {cell} in {options.used}')
    used.append((instance, role))
used_names = {instance for instance, _ in used}

marks = []
for mark in options.mark:
    instance, _, label = mark.partition('=')
    if instance not in components:
        raise SystemExit(f'marked instance {instance} is not in {options.def_path}')
    marks.append((instance, label or instance.replace('\\', '')))

# New wiring of the touched nets
touched = set(read_list(options.nets))
wires = {}
rects = []
vias = []
found = set()
for statement in section(text, 'NETS').split(';\n'):
    match = re.match(r'\s*- (\S+)', statement)
    if not match or match.group(1) not in touched:
        continue
    found.add(match.group(1))
    net_wires, net_rects, net_vias = read_routing(statement, units)
    for layer, segments in net_wires.items():
        wires.setdefault(layer, []).extend(segments)
    rects += net_rects
    vias += net_vias
if touched - found:
    raise SystemExit(f'touched nets missing from {options.def_path}: {" ".join(sorted(touched - found))}')
unknown = set(wires) - set(WIRE_LAYERS)
if unknown:
    raise SystemExit(f'touched nets are routed on {" ".join(sorted(unknown))}, which the picture has no colour for')
length = {layer: sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in wires.get(layer, [])) for layer in WIRE_LAYERS}

# Zoom window
content = db.DBox()
for name in used_names | {instance for instance, _ in marks}:
    content += placed_box(name)
for segments in wires.values():
    for a, b in segments:
        content += db.DBox(db.DPoint(*a), db.DPoint(*b))
window = content.enlarged(options.margin, options.margin)

# The window is stretched up to the SRAM row when it is near, so that the
# clearance of the new wiring to the macros can be seen.
sram_boxes = [placed_box(name) for name in srams]
above = [box.bottom for box in sram_boxes
         if box.bottom >= content.top and box.left < content.right and box.right > content.left]
sram_edge = min(above) if above else None
if sram_edge is not None and sram_edge - content.top < 0.5 * content.height():
    window.top = sram_edge + options.margin

# --------------------------------------------------------------
# Page layout
# --------------------------------------------------------------

WIDTH = 1200.0
MARGIN = 20.0
HEADING = 30.0
AXIS = 46.0
LEGEND = 34.0
INSET_WIDTH = 340.0
ROW = 15.0

top_scale = (WIDTH - 2 * MARGIN) / die.width()
zoom_scale = (WIDTH - MARGIN - AXIS) / window.width()
zoom_bottom = MARGIN + LEGEND + 24
height = zoom_bottom + window.height() * zoom_scale + 16 + HEADING + die.height() * top_scale + HEADING + MARGIN
whole = Frame(die, top_scale, MARGIN, height - MARGIN - HEADING - die.height() * top_scale)
zoom = Frame(window, zoom_scale, AXIS, zoom_bottom)

# Names are set in the monospaced face and prose at 13 px or more. The
# outlines are not hinted, and the dot of i runs into its stem in bold
# sans and in smaller regular sans.
canvas = Canvas({style: Font(f'{options.font_dir}/{file}.ttf')
                 for style, file in (('sans', 'DejaVuSans'), ('mono', 'DejaVuSansMono'),
                                     ('mono bold', 'DejaVuSansMono-Bold'))})

boxes = {name: placed_box(name)
         for name, (cell, _, _, _) in components.items() if 'fill' not in cell}
spare_names = {name for names in clusters.values() for name in names}
cluster_boxes = {}
for prefix, names in clusters.items():
    cluster_boxes[prefix] = db.DBox()
    for name in names:
        cluster_boxes[prefix] += boxes[name]

# --------------------------------------------------------------
# Whole top
# --------------------------------------------------------------

canvas.text(f'(a)  {design}, die {die.width():.2f} x {die.height():.2f} um', MARGIN, height - MARGIN - 20, 16)
canvas.add('die', whole.panel.to_itype(DBU))
canvas.frame('outline', whole.panel, 1.5)

for name in slices:
    box = whole.box(boxes[name])
    canvas.add('slice', box.to_itype(DBU))
    canvas.frame('outline', box, 1.0)
    canvas.text(name, box.center().x, box.center().y, 16, 'c')

for name in srams:
    box = whole.box(boxes[name])
    canvas.add('sram', box.to_itype(DBU))
    canvas.frame('outline', box, 1.0)
    canvas.text(name.split('.')[1], box.center().x, box.center().y - 4, 13, 'c')

# Clusters are a few pixels at this scale, so each is drawn at least 10 x 6 px.
for prefix, names in sorted(clusters.items()):
    box = whole.box(cluster_boxes[prefix])
    box = box.enlarged(max(0, (10 - box.width()) / 2), max(0, (6 - box.height()) / 2))
    if used_names & set(names):
        canvas.add('strong', box.enlarged(2, 2).to_itype(DBU))
        canvas.text(prefix, box.left - 4, box.center().y - 4, 12, 'r', 'mono bold', paper=True)
    else:
        canvas.add('spare', box.to_itype(DBU))

window_box = whole.box(window)
canvas.frame('line', window_box.enlarged(3, 3), 1.2)
canvas.text('(b)', window_box.right + 6, window_box.center().y - 4, 13, paper=True)

# --------------------------------------------------------------
# Zoom on the used spares
# --------------------------------------------------------------

def draw_layout(frame, clip, wire_width, via_size):
    area = frame.window
    for name, box in boxes.items():
        if box.overlaps(area) and name not in spare_names and name not in srams:
            canvas.add('cell', frame.box(box).enlarged(-0.4, -0.4).to_itype(DBU), clip)
    for name in srams:
        if boxes[name].overlaps(area):
            canvas.add('sram', frame.box(boxes[name]).to_itype(DBU), clip)
            canvas.frame('outline', frame.box(boxes[name]), 1.0, clip)
    for name in spare_names:
        if boxes[name].overlaps(area):
            layer = 'used' if name in used_names else 'spare'
            canvas.add(layer, frame.box(boxes[name]).enlarged(-0.4, -0.4).to_itype(DBU), clip)
    for name in used_names:
        canvas.frame('strong', frame.box(boxes[name]), 2.0, clip)

    for layer in WIRE_LAYERS:
        for a, b in wires.get(layer, []):
            canvas.path(layer, [frame.point(*a), frame.point(*b)], wire_width, clip)
    for layer, x1, y1, x2, y2 in rects:
        box = frame.box(db.DBox(x1, y1, x2, y2))
        box = box.enlarged(max(0, (wire_width - box.width()) / 2), max(0, (wire_width - box.height()) / 2))
        canvas.add(layer, box.to_itype(DBU), clip)
    for x, y in vias:
        px, py = frame.point(x, y)
        canvas.box('via', px - via_size / 2, py - via_size / 2, px + via_size / 2, py + via_size / 2, clip)


total = sum(length.values())
canvas.text(f'(b)  used spares and the wiring of {len(touched)} touched nets, {total:.0f} um',
            MARGIN, zoom.panel.top + 10, 16)
canvas.frame('outline', zoom.panel.enlarged(1, 1), 1.0)

# Each used cluster is enlarged in an inset above and to the right of it,
# with the roles in a table beside the inset.
by_cluster = {}
for instance, role in used:
    by_cluster.setdefault(instance.rsplit('_', 1)[0], []).append((instance, role))

short = {instance: instance.rsplit('_', 1)[1] for instance, _ in used}
column = max(canvas.text_width(name, 12, 'mono bold') for name in short.values()) + 10
table = column + max(canvas.text_width(role, 12, 'mono') for _, role in used)
inset_left = min(zoom.point(cluster_boxes[prefix].right + 45, 0)[0] for prefix in by_cluster)
inset_left = min(inset_left, zoom.panel.right - INSET_WIDTH - 16 - table - 6)
insets = []
for prefix, entries in sorted(by_cluster.items()):
    area = cluster_boxes[prefix].enlarged(2.0, 2.0)
    _, bottom = zoom.point(0, cluster_boxes[prefix].top + 10)
    insets.append((prefix, entries, Frame(area, INSET_WIDTH / area.width(), inset_left, bottom)))

map_clip = db.Region(zoom.panel.to_itype(DBU))
for _, _, inset in insets:
    map_clip -= db.Region(inset.panel.enlarged(1, 1).to_itype(DBU))
draw_layout(zoom, map_clip, WIRE_WIDTH, VIA_SIZE)

for prefix, entries, inset in insets:
    clip = db.Region(inset.panel.to_itype(DBU))
    draw_layout(inset, clip, max(WIRE_WIDTH, 0.2 * inset.scale), max(VIA_SIZE, 0.3 * inset.scale))
    canvas.frame('outline', inset.panel.enlarged(1, 1), 1.0)

    cluster = zoom.box(cluster_boxes[prefix])
    canvas.frame('line', cluster.enlarged(3, 3), 1.0)
    canvas.path('line', [(cluster.right + 3, cluster.top + 3), (inset.panel.left - 1, inset.panel.bottom - 1)], 1.0)

    canvas.text(f'{prefix}, {len(entries)} of {len(clusters[prefix])} cells used',
                inset.panel.left, inset.panel.top + 6, 12, style='mono bold', paper=True)
    table_left = inset.panel.right + 16
    for row, (instance, role) in enumerate(entries):
        baseline = inset.panel.top - 12 - ROW * row
        canvas.text(short[instance], table_left, baseline, 12, style='mono bold', paper=True)
        canvas.text(role, table_left + column, baseline, 12, style='mono', paper=True)

    # Names inside the cells, turned upright where the cell is too narrow
    for instance, _ in entries:
        box = inset.box(boxes[instance])
        name = short[instance]
        width = canvas.text_width(name, 10, 'mono bold')
        if width + 4 <= box.width():
            canvas.text(name, box.center().x, box.top - 12, 10, 'c', 'mono bold', paper=True)
        else:
            canvas.text(name, box.center().x + 3.6, box.center().y, 10, 'c', 'mono bold', paper=True, angle=90)

# SRAM row edge
if sram_edge is not None and sram_edge < window.top:
    _, edge_y = zoom.point(0, sram_edge)
    canvas.dashes('line', zoom.panel.left, zoom.panel.right, edge_y, 1.5)
    canvas.text(f'SRAM row edge, y = {sram_edge:.2f} um', zoom.panel.left + 8, edge_y - 16, 13, paper=True)

# Marked instances
for instance, label in marks:
    box = zoom.box(boxes[instance])
    canvas.frame('line', box.enlarged(1.5, 1.5), 2.0)
    canvas.text(label, box.right, box.top + 8, 12, 'r', 'mono bold', paper=True)

# Axes in um
step = 50
for value in range(math.ceil(window.left / step) * step, int(window.right) + 1, step):
    x, _ = zoom.point(value, 0)
    canvas.box('outline', x - 0.5, zoom.panel.bottom - 6, x + 0.5, zoom.panel.bottom)
    canvas.text(str(value), x, zoom.panel.bottom - 19, 12, 'c')
for value in range(math.ceil(window.bottom / step) * step, int(window.top) + 1, step):
    _, y = zoom.point(0, value)
    canvas.box('outline', zoom.panel.left - 6, y - 0.5, zoom.panel.left, y + 0.5)
    canvas.text(str(value), zoom.panel.left - 9, y - 4, 12, 'r')

bar = 20
bar_left = zoom.panel.left + 12
canvas.box('line', bar_left, zoom.panel.bottom + 12, bar_left + bar * zoom_scale, zoom.panel.bottom + 15)
canvas.text(f'{bar} um', bar_left + bar * zoom_scale + 6, zoom.panel.bottom + 9, 13, paper=True)

# --------------------------------------------------------------
# Legend
# --------------------------------------------------------------

x = MARGIN
baseline = MARGIN + 10
items = [('Metal1', 'Metal1'), ('Metal2', 'Metal2'), ('Metal3', 'Metal3'), ('via', 'via'),
         ('strong', 'used spare'), ('spare', 'spare cluster'), ('cell', 'other cell'),
         ('sram', 'SRAM macro'), ('slice', 'slice')]
for layer, label in items:
    canvas.box(layer, x, baseline - 1, x + 18, baseline + 10)
    if layer in ('cell', 'slice', 'spare'):
        canvas.frame('outline', db.DBox(x, baseline - 1, x + 18, baseline + 10), 0.8)
    x = canvas.text(label, x + 24, baseline, 13) + 22

out_height = canvas.save(options.out, WIDTH, height, options.width)

# Generator note, as a text chunk after the PNG header
with open(options.out, 'rb') as stream:
    png = stream.read()
note = f'Comment\0Generated by scripts/metal_picture.py (make metal-picture) from the final DEF of {design}'.encode()
chunk = struct.pack('>I', len(note)) + b'tEXt' + note + struct.pack('>I', zlib.crc32(b'tEXt' + note))
with open(options.out, 'wb') as stream:
    stream.write(png[:33] + chunk + png[33:])

print(f'{len(used)} used spares and {len(touched)} touched nets '
      f'({", ".join(f"{layer} {length[layer]:.0f} um" for layer in WIRE_LAYERS)}) '
      f'drawn in {options.out}, {options.width} x {out_height} px')
