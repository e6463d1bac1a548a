# Congestion map of the grid that lp/congestion_grid.tcl writes, and the share of crowded gcells by region
import os
import sys

import numpy
import pya

# Classes of tracks used over capacity, each with its upper bound included
CLASSES = [
    (0.8, "below 80%", (222, 235, 247)),
    (0.9, "80 to 90%", (255, 255, 160)),
    (1.0, "90 to 100%", (253, 160, 60)),
    (1.1, "100 to 110%", (220, 30, 30)),
    (numpy.inf, "over 110%", (110, 0, 40)),
]
SRAM_GREY = (160, 160, 160)
NO_CAPACITY = (70, 70, 70)
BLACK = (0, 0, 0)


# KLayout takes a string given to sys.exit as exit code 0, so the message is printed first
def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(fields, line_number, kind=float):
    try:
        return [kind(field) for field in fields]
    except ValueError:
        fail(f"line {line_number}: not a number in {' '.join(fields)[:80]}")


def read_grid(path):
    grid = {"macros": []}
    cells = None
    seen = None
    try:
        lines = open(path)
    except OSError as error:
        fail(str(error))
    with lines:
        for line_number, line in enumerate(lines, 1):
            if not line.endswith("\n"):
                fail(f"{path} line {line_number}: cut short")
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "gcell":
                if cells is None:
                    for needed in ("die", "layers", "grid_x", "grid_y"):
                        if needed not in grid:
                            fail(f"{path}: no {needed} line ahead of the gcells")
                    layer_count = len(grid["layers"])
                    cells = numpy.full((2, layer_count, len(grid["grid_y"]), len(grid["grid_x"])), numpy.nan)
                    seen = numpy.zeros((len(grid["grid_y"]), len(grid["grid_x"])), dtype=bool)
                if len(fields) != 3 + 2 * layer_count:
                    fail(f"{path} line {line_number}: {len(fields)} fields, expected {3 + 2 * layer_count}")
                x, y = numbers(fields[1:3], line_number, int)
                if not (0 <= x < seen.shape[1] and 0 <= y < seen.shape[0]) or seen[y, x]:
                    fail(f"{path} line {line_number}: gcell {x} {y} outside the grid or given twice")
                values = numpy.array(numbers(fields[3:], line_number)).reshape(layer_count, 2)
                cells[0, :, y, x] = values[:, 0]
                cells[1, :, y, x] = values[:, 1]
                seen[y, x] = True
            elif kind == "database" and len(fields) == 2:
                grid["database"] = fields[1]
            elif kind == "die" and len(fields) == 5:
                grid["die"] = numbers(fields[1:], line_number)
            elif kind == "layers" and len(fields) > 1:
                grid["layers"] = fields[1:]
            elif kind in ("grid_x", "grid_y") and len(fields) > 1:
                grid[kind] = numpy.array(numbers(fields[1:], line_number))
            elif kind == "macro" and len(fields) == 8:
                grid["macros"].append({"name": fields[1], "master": fields[2],
                                       "box": numbers(fields[3:7], line_number), "orient": fields[7]})
            else:
                fail(f"{path} line {line_number}: unknown line {line.strip()[:80]}")
    if cells is None:
        fail(f"{path}: no gcells")
    if not seen.all():
        fail(f"{path}: {int((~seen).sum())} gcells missing")
    grid["capacity"], grid["usage"] = cells
    return grid


def layer_range(text, layers):
    first, _, last = text.partition("-")
    last = last or first
    if first not in layers or last not in layers or layers.index(first) > layers.index(last):
        fail(f"layers {text} not among {' '.join(layers)}")
    return list(range(layers.index(first), layers.index(last) + 1))


def measures(grid, chosen):
    capacity = grid["capacity"][chosen]
    usage = grid["usage"][chosen]
    total = capacity.sum(axis=0)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        summed = numpy.where(total > 0, usage.sum(axis=0) / total, numpy.nan)
        by_layer = numpy.where(capacity > 0, usage / capacity, -numpy.inf)
    worst = by_layer.max(axis=0)
    worst[worst == -numpy.inf] = numpy.nan
    return summed, worst


# Floorplan regions
# The bank is a row of SRAMs along the north edge. A channel lies between an MY macro and the R0 macro east of
# it, whose pin edges face each other; a lone R0 macro at the west end has a lane strip of channel width.
def regions(grid):
    srams = sorted(grid["macros"], key=lambda macro: macro["box"][0])
    if not srams:
        fail("no macros in the grid file")
    bank_lx = srams[0]["box"][0]
    bank_ux = max(macro["box"][2] for macro in srams)
    bank_ly = min(macro["box"][1] for macro in srams)
    channels = []
    for left, right in zip(srams, srams[1:]):
        if left["orient"] == "MY" and right["orient"] == "R0":
            channels.append((left["box"][2], right["box"][0]))
    if not channels:
        fail("no facing SRAM pair, so no channel to measure")
    strip = sum(ux - lx for lx, ux in channels) / len(channels) if srams[0]["orient"] == "R0" else 0.0
    die = grid["die"]
    boxes = [("band under the bank", (bank_lx - strip, die[1], bank_ux, bank_ly))]
    for number, (lx, ux) in enumerate(channels, 1):
        boxes.append((f"channel {number}", (lx, bank_ly, ux, die[3])))
    if strip > 0:
        boxes.append(("lane strip of the lone SRAM", (bank_lx - strip, bank_ly, bank_lx, die[3])))
    boxes.append(("west of the bank", (die[0], die[1], bank_lx - strip, die[3])))
    boxes.append(("east of the bank", (bank_ux, die[1], die[2], die[3])))
    boxes.append(("back gaps", (bank_lx, bank_ly, bank_ux, die[3])))
    return srams, boxes


def gcell_centres(grid):
    die = grid["die"]
    x_edges = numpy.append(grid["grid_x"], die[2])
    y_edges = numpy.append(grid["grid_y"], die[3])
    return (x_edges[:-1] + x_edges[1:]) / 2, (y_edges[:-1] + y_edges[1:]) / 2


def region_map(grid, srams, boxes):
    """Index into boxes of the region of each gcell centre, -1 inside an SRAM; the first box that holds it wins."""
    x, y = gcell_centres(grid)
    xx, yy = numpy.meshgrid(x, y)
    owner = numpy.full(xx.shape, len(boxes), dtype=int)
    for index in reversed(range(len(boxes))):
        lx, ly, ux, uy = boxes[index][1]
        owner[(xx >= lx) & (xx < ux) & (yy >= ly) & (yy < uy)] = index
    for macro in srams:
        lx, ly, ux, uy = macro["box"]
        owner[(xx >= lx) & (xx < ux) & (yy >= ly) & (yy < uy)] = -1
    if (owner == len(boxes)).any():
        fail("gcells outside every region")
    return owner


def shares(owner, boxes, summed, worst):
    """Per region: gcells, then count and share over 90% and over 100% for the sum and the worst layer, then the
    highest sum."""
    rows = []
    groups = [(name, owner == index) for index, (name, _) in enumerate(boxes)]
    rest = numpy.zeros(owner.shape, dtype=bool)
    for name, inside in groups:
        if not (name.startswith("band") or name.startswith("channel")):
            rest |= inside
    groups.append(("rest outside the SRAMs", rest))
    groups.append(("all outside the SRAMs", owner >= 0))
    for name, inside in groups:
        count = int(inside.sum())
        figures = []
        for values in (summed[inside], worst[inside]):
            for limit in (0.9, 1.0):
                over = int(numpy.sum(values > limit))
                figures += [over, 100.0 * over / count if count else None]
        rows.append((name, count, *figures, 100.0 * numpy.nanmax(summed[inside]) if count else None))
    return rows


def cell(value, digits=2):
    if value is None:
        return "-"
    return str(value) if isinstance(value, int) else f"{value:.{digits}f}"


def print_table(rows, title):
    header = ("region", "gcells", "sum >90%", "%", "sum >100%", "%", "worst >90%", "%", "worst >100%", "%",
              "sum max %")
    text = [[row[0]] + [cell(value) for value in row[1:]] for row in rows]
    widths = [max(len(header[column]), *(len(line[column]) for line in text)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def joined(line):
        return "  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                         for column, value in enumerate(line))

    print(title)
    print()
    print(rule)
    print(joined(header))
    print(rule)
    for line in text:
        print(joined(line))
    print(rule)
    print()


# Drawing
# The map and boxes are drawn into an array and the text is painted on top with Qt, which needs the klayout
# application (klayout -z) rather than the bare module.
class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
        self.texts = []

    def fill(self, x0, y0, x1, y1, colour):
        self.pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    @staticmethod
    def font(size):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        return font

    def text_width(self, string, size):
        return pya.QFontMetrics(self.font(size)).horizontalAdvance(string)

    def text(self, x, y, string, size, anchor="left"):
        """Text with its top at y, starting at x or centred on it; returns its width."""
        width = self.text_width(string, size)
        if anchor == "centre":
            x -= width // 2
        self.texts.append((x, y, string, size))
        return width

    def save(self, path):
        height, width, _ = self.pixels.shape
        data = self.pixels.tobytes()
        image = pya.QImage(data, width, height, 3 * width, pya.QImage.Format_RGB888)
        image = image.convertToFormat(pya.QImage.Format_RGB32)
        painter = pya.QPainter(image)
        painter.setPen(pya.QColor(0, 0, 0))
        for x, y, string, size in self.texts:
            font = self.font(size)
            painter.setFont(font)
            painter.drawText(x, y + pya.QFontMetrics(font).ascent(), string)
        painter.end()
        if not image.save(path, "PNG"):
            fail(f"could not write {path}")


def classify(values):
    """Colour of every gcell from its class; gcells without capacity get their own grey."""
    colours = numpy.empty(values.shape + (3,), dtype=numpy.uint8)
    colours[:] = NO_CAPACITY
    lower = -numpy.inf
    for upper, _, colour in CLASSES:
        colours[(values > lower) & (values <= upper)] = colour
        lower = upper
    return colours


def draw(grid, srams, boxes, values, owner, rows, path, lines, gcell_pixels):
    die = grid["die"]
    pitch = float(numpy.median(numpy.diff(grid["grid_x"])))
    scale = gcell_pixels / pitch
    map_width = int(round((die[2] - die[0]) * scale))
    map_height = int(round((die[3] - die[1]) * scale))
    margin = 40
    size = 18
    line = size + 8
    top = margin + len(lines) * line + 2 * line
    legend_top = top + map_height + 2 * line
    table_top = legend_top + 2 * line
    width = max(margin + map_width + 120, 1200)
    height = table_top + (len(rows) + 1) * line + margin
    canvas = Canvas(width, height)
    left = margin

    def px(x):
        return left + int(round((x - die[0]) * scale))

    def py(y):
        return top + map_height - int(round((y - die[1]) * scale))

    for number, text in enumerate(lines):
        canvas.text(left, margin + number * line, text, size + 4 if number == 0 else size - 2)

    # Gcells, north up
    x_edges = numpy.append(grid["grid_x"], die[2])
    y_edges = numpy.append(grid["grid_y"], die[3])
    pixel_x = die[0] + (numpy.arange(map_width) + 0.5) / scale
    pixel_y = die[3] - (numpy.arange(map_height) + 0.5) / scale
    column = numpy.clip(numpy.searchsorted(x_edges, pixel_x, side="right") - 1, 0, len(x_edges) - 2)
    row = numpy.clip(numpy.searchsorted(y_edges, pixel_y, side="right") - 1, 0, len(y_edges) - 2)
    colours = classify(values)
    colours[owner < 0] = SRAM_GREY
    canvas.pixels[top:top + map_height, left:left + map_width] = colours[row[:, None], column[None, :]]

    # SRAMs, by name
    for macro in srams:
        lx, ly, ux, uy = macro["box"]
        canvas.frame(px(lx), py(uy), px(ux), py(ly), (90, 90, 90), 2)
        short = macro["name"].replace("u_line_buffer.", "").replace(".u_ram", "")
        centre = (px(lx) + px(ux)) // 2
        middle = (py(uy) + py(ly)) // 2
        canvas.text(centre, middle - size, short, size - 4, anchor="centre")
        parts = short.split("_")
        if len(parts) == 4 and parts[2].isdigit() and parts[3].isdigit():
            canvas.text(centre, middle + 4, f"k = {3 * int(parts[2]) + int(parts[3])}", size - 4, anchor="centre")

    # Band and channels outlined, and named outside the die
    for name, (lx, ly, ux, uy) in boxes:
        if name.startswith("band"):
            canvas.frame(px(lx), py(uy), px(ux), py(ly), BLACK, 1)
            canvas.text(px(die[2]) + 10, (py(uy) + py(ly) - size) // 2, "band", size)
        elif name.startswith("channel") or name.startswith("lane strip"):
            canvas.frame(px(lx), py(uy), px(ux), py(ly), BLACK, 1)
            label = "strip" if name.startswith("lane strip") else "ch " + name.split()[-1]
            canvas.text((px(lx) + px(ux)) // 2, top - line - 4, label, size, anchor="centre")
    canvas.frame(px(die[0]) - 2, py(die[3]) - 2, px(die[2]) + 2, py(die[1]) + 2, BLACK, 2)
    canvas.text(left, top + map_height + 8, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                f"gcell {pitch:.2f} um, {gcell_pixels} pixels", size - 4)

    # Legend
    x = left
    entries = [(label, colour) for _, label, colour in CLASSES] + [("SRAM", SRAM_GREY)]
    if numpy.isnan(values[owner >= 0]).any():
        entries.append(("no capacity", NO_CAPACITY))
    for label, colour in entries:
        canvas.fill(x, legend_top, x + 40, legend_top + size + 4, colour)
        canvas.frame(x, legend_top, x + 40, legend_top + size + 4, BLACK, 1)
        x += 50 + canvas.text(x + 50, legend_top + 2, label, size) + 36

    # Shares by region
    stops = [0, 300, 400, 520]
    for column, label in zip(stops, ["region", "gcells", "over 90%", "over 100%"]):
        canvas.text(left + column, table_top, label, size)
    y = table_top
    for name, count, over_90, over_100 in rows:
        y += line
        canvas.text(left + stops[0], y, name, size - 2)
        canvas.text(left + stops[1], y, str(count), size - 2)
        if count:
            canvas.text(left + stops[2], y, f"{over_90:.2f}%", size - 2)
            canvas.text(left + stops[3], y, f"{over_100:.2f}%", size - 2)
    canvas.save(path)


def write_shares(path, label, rows):
    with open(path, "w") as out:
        out.write("database\tregion\tgcells\tsum_over_90\tsum_over_90_pct\tsum_over_100\tsum_over_100_pct"
                  "\tworst_over_90\tworst_over_90_pct\tworst_over_100\tworst_over_100_pct\tsum_max_pct\n")
        for row in rows:
            out.write("\t".join([label, row[0]] + [cell(value, 3) for value in row[1:]]) + "\n")


def main():
    grid_path = os.environ.get("CONGESTION_GRID")
    png = os.environ.get("CONGESTION_PNG")
    if not grid_path or not png:
        fail("CONGESTION_GRID and CONGESTION_PNG must be set")
    layers = os.environ.get("CONGESTION_LAYERS", "M2-M7")
    gcell_pixels = int(os.environ.get("CONGESTION_GCELL_PIXELS", "3"))

    grid = read_grid(grid_path)
    chosen = layer_range(layers, grid["layers"])
    summed, worst = measures(grid, chosen)
    srams, boxes = regions(grid)
    owner = region_map(grid, srams, boxes)
    rows = shares(owner, boxes, summed, worst)
    label = os.environ.get("CONGESTION_LABEL") or grid.get("database", grid_path)

    print_table(rows, f"{label}: share of gcells over 90% and 100% of capacity, {layers} summed and worst layer")
    if os.environ.get("CONGESTION_SHARES"):
        write_shares(os.environ["CONGESTION_SHARES"], label, rows)

    emptiest = 100.0 * numpy.nanmin(summed[owner >= 0])
    note = (f"Usage counts the tracks taken by blockages and by the router's layer adjustment, so 100% is the "
            f"router's own limit and the emptiest gcell reads {emptiest:.0f}%.")
    summed_rows = [(row[0], row[1], row[3], row[5]) for row in rows]
    draw(grid, srams, boxes, summed, owner, summed_rows, png,
         [f"Global routing: tracks used over capacity per gcell, {layers} summed", label, note], gcell_pixels)
    if os.environ.get("CONGESTION_WORST"):
        worst_rows = [(row[0], row[1], row[7], row[9]) for row in rows]
        draw(grid, srams, boxes, worst, owner, worst_rows, os.environ["CONGESTION_WORST"],
             [f"Global routing: tracks used over capacity per gcell, worst layer of {layers}", label, note],
             gcell_pixels)


main()
