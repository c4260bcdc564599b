import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

CAMERAS = 6
ROWS = 16
COLUMNS = 44
BINS = 48
POINTS_PER_CAMERA = ROWS * COLUMNS * BINS
POINTS = CAMERAS * POINTS_PER_CAMERA

GRID_X = 128
GRID_Y = 96
CELLS = GRID_X * GRID_Y
FIELDS = 3
WORDS = CELLS // FIELDS
ENTRIES = 6
INTERVAL_WORDS = CELLS // ENTRIES
INTERVAL_RAMS = 8

PARTITIONS = 4
COLUMNS_PER_PARTITION = 11
START_BIN_STEP = 12

DROPPED = 0x3FFF
COUNT_BITS = 18
RAY_SHIFT = 14
DIVIDE_BY_THREE = 21846
EGO_MIN = -(1 << 23)
EGO_MAX = (1 << 23) - 1

CAMERA_COUNT = 0x010
CELL_SHIFT = 0x014
X_MIN = 0x018
Y_MIN = 0x01C
Z_MIN = 0x020
Z_MAX = 0x024
END_OF_WRITES = 0xFFFFFFFF


@dataclass
class Camera:
    matrix: list
    translation: list


@dataclass
class Parameters:
    cameras: list
    depth: list
    x_min: int
    y_min: int
    z_min: int
    z_max: int
    cell_shift: int

    @property
    def camera_count(self):
        return len(self.cameras)

    @property
    def points(self):
        return self.camera_count * POINTS_PER_CAMERA


@dataclass
class Frame:
    cells: list
    counts: list
    starts: list
    ends: list
    interval: list

    @property
    def kept(self):
        return self.ends[-1]


def signed_range(bits):
    return range(-(1 << (bits - 1)), 1 << (bits - 1))


def validate(params):
    if not 1 <= params.camera_count <= CAMERAS:
        raise ValueError(f"camera count {params.camera_count} outside 1 to {CAMERAS}")
    if len(params.depth) != BINS:
        raise ValueError(f"depth table holds {len(params.depth)} entries, not {BINS}")
    if not 0 <= params.cell_shift <= 15:
        raise ValueError(f"cell shift {params.cell_shift} outside 0 to 15")
    for depth in params.depth:
        if not 0 <= depth < 1 << 16:
            raise ValueError(f"depth {depth} is not 16-bit unsigned")
    for bound in (params.x_min, params.y_min, params.z_min, params.z_max):
        if bound not in signed_range(24):
            raise ValueError(f"bound {bound} is not 24-bit signed")
    for camera in params.cameras:
        for row in camera.matrix:
            if len(row) != 3 or any(m not in signed_range(16) for m in row):
                raise ValueError(f"matrix row {row} is not three 16-bit signed values")
        if len(camera.translation) != 3 or any(t not in signed_range(24) for t in camera.translation):
            raise ValueError(f"translation {camera.translation} is not three 24-bit signed values")


# numbering

def point_index(camera, row, column, depth_bin):
    return ((camera * ROWS + row) * COLUMNS + column) * BINS + depth_bin


def point_fields(index):
    index, depth_bin = divmod(index, BINS)
    index, column = divmod(index, COLUMNS)
    camera, row = divmod(index, ROWS)
    return camera, row, column, depth_bin


def word_of_cell(cell):
    return (cell * DIVIDE_BY_THREE) >> 16


def field_of_cell(cell):
    return cell - FIELDS * word_of_cell(cell)


def owner_of_word(word):
    return word & 3


def bank_of_word(word):
    return (word >> 2) & 3


def row_of_word(word):
    return word >> 4


def interval_word_of_cell(cell):
    return word_of_cell(cell) >> 1


def entry_of_cell(cell):
    return cell - ENTRIES * interval_word_of_cell(cell)


def interval_ram_of_word(word):
    return word & 7


def interval_row_of_word(word):
    return word >> 3


def partition_order(partition, camera_count):
    first_column = COLUMNS_PER_PARTITION * partition
    start_bin = START_BIN_STEP * partition
    for camera in range(camera_count):
        for row in range(ROWS):
            for column in range(first_column, first_column + COLUMNS_PER_PARTITION):
                for step in range(BINS):
                    yield point_index(camera, row, column, (start_bin + step) % BINS)


# arithmetic

def shift_right(value, amount):
    return value >> amount


def saturate24(value):
    return min(max(value, EGO_MIN), EGO_MAX)


def pixel_ray(camera, row, column):
    ray = tuple(m[0] * column + m[1] * row + m[2] for m in camera.matrix)
    if any(r not in signed_range(24) for r in ray):
        raise ValueError(f"ray {ray} is not 24-bit signed")
    return ray


def scale_translate(depth, ray, translation):
    return tuple(saturate24(shift_right(depth * r, RAY_SHIFT) + t) for r, t in zip(ray, translation))


def point_ego(params, camera, row, column, depth_bin):
    ray = pixel_ray(params.cameras[camera], row, column)
    return scale_translate(params.depth[depth_bin], ray, params.cameras[camera].translation)


def cell_of_ego(params, ego):
    x, y, z = ego
    cx = shift_right(x - params.x_min, params.cell_shift)
    cy = shift_right(y - params.y_min, params.cell_shift)
    if 0 <= cx < GRID_X and 0 <= cy < GRID_Y and params.z_min <= z < params.z_max:
        return cy * GRID_X + cx
    return None


def frame_cells(params):
    validate(params)
    cells = []
    for camera in params.cameras:
        for row in range(ROWS):
            for column in range(COLUMNS):
                ray = pixel_ray(camera, row, column)
                for depth in params.depth:
                    cell = cell_of_ego(params, scale_translate(depth, ray, camera.translation))
                    cells.append(DROPPED if cell is None else cell)
    return cells


# histogram, prefix and interval table

def histogram(cells):
    counts = [0] * CELLS
    for cell in cells:
        if cell != DROPPED:
            counts[cell] += 1
    return counts


def prefix_sum(counts):
    starts = [0] * CELLS
    running = 0
    for word in range(WORDS):
        for field in range(FIELDS):
            cell = FIELDS * word + field
            starts[cell] = running
            running += counts[cell]
    return starts


def end_offsets(starts, counts):
    return [start + count for start, count in zip(starts, counts)]


def interval_table(ends):
    table = []
    for word in range(INTERVAL_WORDS):
        value = 0
        for entry in range(ENTRIES):
            value |= ends[ENTRIES * word + entry] << (COUNT_BITS * entry)
        table.append(value)
    return table


def frame_from_cells(cells):
    counts = histogram(cells)
    starts = prefix_sum(counts)
    ends = end_offsets(starts, counts)
    return Frame(cells, counts, starts, ends, interval_table(ends))


def sort_frame(params):
    return frame_from_cells(frame_cells(params))


# scatter records

def reference_records(frame):
    next_position = list(frame.starts)
    records = []
    for index, cell in enumerate(frame.cells):
        if cell != DROPPED:
            records.append((next_position[cell], index))
            next_position[cell] += 1
    return records


def check_records(records, frame, limit=10):
    problems = []
    seen_index = set()
    seen_position = set()
    for position, index in records:
        if not 0 <= index < len(frame.cells):
            problems.append(f"index {index} is not a point of the frame")
            continue
        cell = frame.cells[index]
        if cell == DROPPED:
            problems.append(f"index {index} belongs to a dropped point")
            continue
        if index in seen_index:
            problems.append(f"index {index} appears more than once")
        seen_index.add(index)
        if not frame.starts[cell] <= position < frame.ends[cell]:
            problems.append(
                f"index {index} at position {position}, outside cell {cell} "
                f"interval {frame.starts[cell]} to {frame.ends[cell]}"
            )
        if position in seen_position:
            problems.append(f"position {position} is written more than once")
        seen_position.add(position)
        if len(problems) >= limit:
            return problems
    for index, cell in enumerate(frame.cells):
        if cell != DROPPED and index not in seen_index:
            problems.append(f"index {index} of cell {cell} is missing")
            if len(problems) >= limit:
                break
    return problems


# registers

def twos_complement(value, bits):
    return value & ((1 << bits) - 1)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def matrix_address(camera, i, j):
    return 0x100 + 0x40 * camera + 4 * (3 * i + j)


def translation_address(camera, i):
    return 0x124 + 0x40 * camera + 4 * i


def depth_address(depth_bin):
    return 0x300 + 4 * depth_bin


def register_writes(params):
    validate(params)
    writes = [
        (CAMERA_COUNT, params.camera_count),
        (CELL_SHIFT, params.cell_shift),
        (X_MIN, twos_complement(params.x_min, 24)),
        (Y_MIN, twos_complement(params.y_min, 24)),
        (Z_MIN, twos_complement(params.z_min, 24)),
        (Z_MAX, twos_complement(params.z_max, 24)),
    ]
    for k, camera in enumerate(params.cameras):
        for i in range(3):
            for j in range(3):
                writes.append((matrix_address(k, i, j), twos_complement(camera.matrix[i][j], 16)))
        for i in range(3):
            writes.append((translation_address(k, i), twos_complement(camera.translation[i], 24)))
    for d, depth in enumerate(params.depth):
        writes.append((depth_address(d), depth))
    return writes


def parameters_from_writes(writes):
    registers = {}
    for address, data in writes:
        if address == END_OF_WRITES:
            break
        registers[address] = data
    camera_count = registers[CAMERA_COUNT] & 7
    cameras = []
    for k in range(camera_count):
        matrix = [[sign_extend(registers.get(matrix_address(k, i, j), 0), 16) for j in range(3)] for i in range(3)]
        translation = [sign_extend(registers.get(translation_address(k, i), 0), 24) for i in range(3)]
        cameras.append(Camera(matrix, translation))
    return Parameters(
        cameras=cameras,
        depth=[registers.get(depth_address(d), 0) & 0xFFFF for d in range(BINS)],
        x_min=sign_extend(registers.get(X_MIN, 0), 24),
        y_min=sign_extend(registers.get(Y_MIN, 0), 24),
        z_min=sign_extend(registers.get(Z_MIN, 0), 24),
        z_max=sign_extend(registers.get(Z_MAX, 0), 24),
        cell_shift=registers.get(CELL_SHIFT, 7) & 15,
    )


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_registers(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path)]


def load_case(directory):
    return parameters_from_writes(read_registers(Path(directory) / "registers.hex"))


def pixel_listing(params, camera, row, column):
    lines = []
    for d in range(BINS):
        ego = point_ego(params, camera, row, column, d)
        cell = cell_of_ego(params, ego)
        result = "drop" if cell is None else f"cell {cell} ({cell % GRID_X}, {cell // GRID_X})"
        lines.append(
            f"camera {camera} bin {d:2} depth {params.depth[d]:5} "
            f"ego {ego[0]:9} {ego[1]:9} {ego[2]:9}  {result}"
        )
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sort one case with the voxel sorter model.")
    parser.add_argument("case", type=Path, help="case folder holding registers.hex")
    parser.add_argument("--pixel", nargs=3, type=int, metavar=("CAMERA", "ROW", "COLUMN"),
                        help="list every depth bin of one pixel")
    args = parser.parse_args()

    params = load_case(args.case)
    frame = sort_frame(params)
    print(f"cameras {params.camera_count}  points {params.points}  kept {frame.kept}  "
          f"largest position {frame.kept - 1}")
    if args.pixel:
        print("\n".join(pixel_listing(params, *args.pixel)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
