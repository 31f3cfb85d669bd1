# Gemlik-VMS reference model

import math

RUN_DEPTH = 16
LANES = 4
LEAVES = 8
MAX_FANIN = 32
ENTRIES_PER_BEAT = 4
BEAT_BYTES = 32
ENTRY_BYTES = 8
CODE_MASK = (1 << 48) - 1
MAX_POINTS = (1 << 24) - 1


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def quantize_axis(position, origin, scale):
    # Python's shift floors negative values, as the specification requires
    q = ((position - origin) * scale + 128) >> 8
    return min(max(q, 0), 0xFFFF)


def morton(qx, qy, qz):
    code = 0
    for bit in range(16):
        code |= ((qx >> bit) & 1) << (3 * bit)
        code |= ((qy >> bit) & 1) << (3 * bit + 1)
        code |= ((qz >> bit) & 1) << (3 * bit + 2)
    return code


def pack_point(x, y, z, reflectance):
    return ((x & 0xFFFF)
            | (y & 0xFFFF) << 16
            | (z & 0xFFFF) << 32
            | (reflectance & 0xFFFF) << 48)


def unpack_point(word):
    x = to_signed16(word)
    y = to_signed16(word >> 16)
    z = to_signed16(word >> 32)
    return x, y, z, (word >> 48) & 0xFFFF


class Config:
    """Register values of one frame."""

    def __init__(self, origin=(0, 0, 0), scale=0x100, point_addr=0,
                 scratch0=0, scratch1=0):
        self.origin = tuple(to_signed16(v) for v in origin)
        self.scale = scale & 0xFFFF
        self.point_addr = point_addr
        self.scratch0 = scratch0
        self.scratch1 = scratch1


def entry_of(word, config):
    x, y, z, reflectance = unpack_point(word)
    ox, oy, oz = config.origin
    code = morton(quantize_axis(x, ox, config.scale),
                  quantize_axis(y, oy, config.scale),
                  quantize_axis(z, oz, config.scale))
    return code << 16 | reflectance


def entry_code(entry):
    return entry >> 16


class Plan:
    """Frame plan computed at START."""

    def __init__(self, points, depth=None):
        depth = RUN_DEPTH if depth is None else depth
        if points < 1 or points > MAX_POINTS:
            raise ValueError(f"point count {points} out of range")
        self.points = points
        self.depth = depth
        self.lane_points = [(points + 3 - lane) // 4 for lane in range(LANES)]
        self.quads = math.ceil(self.lane_points[0] / depth)
        self.runs0 = LANES * self.quads
        self.passes = 1
        while MAX_FANIN ** self.passes < self.runs0:
            self.passes += 1
        self.fanin = next(f for f in range(4, MAX_FANIN + 1, 4)
                          if f ** self.passes >= self.runs0)

        # index p is merge pass p; index 0 holds pass 0's run of D per lane
        self.strides = [depth] + [depth * self.fanin ** p
                                  for p in range(1, self.passes + 1)]
        self.runs = [self.runs0] + [math.ceil(points / self.strides[p])
                                    for p in range(1, self.passes + 1)]
        self.groups = [0] + [math.ceil(self.runs[p - 1] / self.fanin)
                             for p in range(1, self.passes + 1)]

    def pass0_run_length(self, quad, lane):
        return min(max(self.lane_points[lane] - quad * self.depth, 0),
                   self.depth)

    def run_length(self, merge_pass, run):
        stride = self.strides[merge_pass]
        return min(max(self.points - run * stride, 0), stride)

    def input_run_length(self, merge_pass, run):
        """Length of run `run` of the pass that merge pass reads."""
        if merge_pass == 1:
            return self.pass0_run_length(run // LANES, run % LANES)
        return self.run_length(merge_pass - 1, run)

    def group_leaves(self, merge_pass, group):
        """Run length of every (lane, leaf) for one group of a merge pass."""
        lengths = {}
        for index in range(LANES * LEAVES):
            run = group * self.fanin + index
            length = 0
            if index < self.fanin and run < self.runs[merge_pass - 1]:
                length = self.input_run_length(merge_pass, run)
            lengths[(index % LANES, index // LANES)] = length
        return lengths

    def source_buffer(self, merge_pass):
        return (merge_pass - 1) % 2

    def dest_buffer(self, merge_pass):
        return merge_pass % 2

    def scratch_beats(self):
        return self.quads * self.depth


class Run:
    """Expected contents of one run in a scratch buffer.

    Entries of equal code may leave a merge in any order, so a run is kept
    as a multiset in ascending 64-bit order. Holes are slots that the pass
    must leave unwritten.
    """

    def __init__(self, addresses, entries):
        self.addresses = addresses
        self.entries = sorted(entries)
        self.holes = []


def pass0_runs(entries, plan, config):
    runs = []
    depth = plan.depth
    for quad in range(plan.quads):
        quad_base = config.scratch0 + BEAT_BYTES * quad * depth
        for lane in range(LANES):
            lane_entries = entries[lane::LANES]
            chunk = lane_entries[quad * depth:(quad + 1) * depth]
            slots = []
            for j in range(depth):
                beat = ENTRIES_PER_BEAT * (j // ENTRIES_PER_BEAT) + lane
                slots.append(quad_base + BEAT_BYTES * beat
                             + ENTRY_BYTES * (j % ENTRIES_PER_BEAT))
            run = Run(slots[:len(chunk)], chunk)
            run.holes = slots[len(chunk):]
            runs.append(run)
    return runs


def merge_runs(entries, plan, config, merge_pass):
    stride = plan.strides[merge_pass]
    base = (config.scratch0, config.scratch1)[plan.dest_buffer(merge_pass)]
    runs = []
    for index in range(plan.runs[merge_pass]):
        chunk = entries[index * stride:(index + 1) * stride]
        first = index * stride
        addresses = [base + ENTRY_BYTES * (first + j)
                     for j in range(len(chunk))]
        runs.append(Run(addresses, chunk))

    # pad the last beat: its unused slots carry no strobe
    end = plan.points
    padded = math.ceil(end / ENTRIES_PER_BEAT) * ENTRIES_PER_BEAT
    runs[-1].holes = [base + ENTRY_BYTES * slot for slot in range(end, padded)]
    return runs


def pass_buffers(entries, plan, config):
    """Runs written by every pass but the last, indexed by pass."""
    buffers = [pass0_runs(entries, plan, config)]
    for merge_pass in range(1, plan.passes):
        buffers.append(merge_runs(entries, plan, config, merge_pass))
    return buffers


class Voxel:
    def __init__(self, code, count, total):
        self.code = code
        self.count = count
        self.total = total
        self.mean = total // count

    def word(self):
        return (self.code
                | self.mean << 48
                | self.count << 64
                | self.total << 88)


def voxels(entries):
    """Sum equal codes into one voxel each, in ascending code order."""
    result = []
    for entry in sorted(entries):
        code = entry_code(entry)
        reflectance = entry & 0xFFFF
        if result and result[-1].code == code:
            result[-1].count += 1
            result[-1].total += reflectance
        else:
            result.append(Voxel(code, 1, reflectance))
    for voxel in result:
        voxel.mean = voxel.total // voxel.count
    return result


class Frame:
    """Everything the testbench expects from one frame."""

    def __init__(self, name, points, config):
        self.name = name
        self.points = list(points)
        self.config = config
        self.plan = Plan(len(points))
        self.entries = [entry_of(word, config) for word in self.points]
        self.buffers = pass_buffers(self.entries, self.plan, config)
        self.voxels = voxels(self.entries)


def self_test():
    checks = []

    def check(name, got, want):
        checks.append((name, got == want))
        if got != want:
            print(f"model check {name}: got {got}, want {want}")

    # quantizer rounding and clamping
    check("quantize unit", quantize_axis(100, 0, 0x100), 100)
    check("quantize half up", quantize_axis(1, 0, 0x80), 1)
    check("quantize 1.5 up", quantize_axis(3, 0, 0x80), 2)
    check("quantize -0.5", quantize_axis(-1, 0, 0x80), 0)
    check("quantize below", quantize_axis(-5, 0, 0x100), 0)
    check("quantize origin", quantize_axis(-32768, -32768, 0x100), 0)
    check("quantize top", quantize_axis(32767, -32768, 0xFFFF), 0xFFFF)
    check("quantize fraction", quantize_axis(37, 5, 0x40), 8)

    # interleave order
    check("morton x", morton(1, 0, 0), 1)
    check("morton y", morton(0, 1, 0), 2)
    check("morton z", morton(0, 0, 1), 4)
    check("morton x3", morton(3, 0, 0), 9)
    check("morton all", morton(0xFFFF, 0xFFFF, 0xFFFF), CODE_MASK)
    check("morton top x", morton(0x8000, 0, 0), 1 << 45)

    # frame plans worked by hand
    def summary(points):
        plan = Plan(points)
        return (plan.lane_points, plan.quads, plan.passes, plan.fanin,
                plan.runs[1:], plan.groups[1:])

    check("plan 1", summary(1), ([1, 0, 0, 0], 1, 1, 4, [1], [1]))
    check("plan 5", summary(5), ([2, 1, 1, 1], 1, 1, 4, [1], [1]))
    check("plan 17", summary(17), ([5, 4, 4, 4], 1, 1, 4, [1], [1]))
    check("plan 65", summary(65), ([17, 16, 16, 16], 2, 1, 8, [1], [1]))
    check("plan 512", summary(512), ([128] * 4, 8, 1, 32, [1], [1]))
    check("plan 513", summary(513), ([129, 128, 128, 128], 9, 2, 8,
                                     [5, 1], [5, 1]))
    check("plan 3000", summary(3000), ([750] * 4, 47, 2, 16, [12, 1],
                                       [12, 1]))
    check("plan 16385", summary(16385), ([4097, 4096, 4096, 4096], 257, 3,
                                         12, [86, 8, 1], [86, 8, 1]))
    check("plan max", Plan(MAX_POINTS).passes, 4)
    check("plan 3000 depth 8", (Plan(3000, 8).quads, Plan(3000, 8).passes,
                                Plan(3000, 8).fanin), (94, 2, 20))
    check("plan 257 depth 8", Plan(257, 8).runs[1:], [5, 1])
    check("plan 8392 depth 8", (Plan(8392, 8).passes, Plan(8392, 8).fanin),
          (3, 12))

    # run lengths and empty leaves
    plan = Plan(65)
    check("pass0 short", [plan.pass0_run_length(1, lane)
                          for lane in range(4)], [1, 0, 0, 0])
    plan = Plan(513)
    leaves = plan.group_leaves(1, 4)
    check("last group leaves", sorted(k for k, v in leaves.items() if v),
          [(0, 0)])
    check("last group quad", [leaves[(lane, 0)] for lane in range(4)],
          [1, 0, 0, 0])
    check("pass2 lengths", [plan.run_length(1, run) for run in range(5)],
          [128, 128, 128, 128, 1])

    # pass 0 layout of five points
    config = Config(scratch0=0x1000)
    entries = [0x50, 0x40, 0x30, 0x20, 0x10]
    runs = pass0_runs(entries, Plan(5), config)
    check("layout lane0", runs[0].addresses, [0x1000, 0x1008])
    check("layout lane1", runs[1].addresses, [0x1020])
    check("layout lane3 hole", runs[3].holes[3], 0x1000 + 32 * 7)
    check("layout sorted", runs[0].entries, [0x10, 0x50])

    # merge layout pads the last beat
    config = Config(scratch0=0x1000, scratch1=0x8000)
    frame_entries = list(range(513, 0, -1))
    runs = merge_runs(frame_entries, Plan(513), config, 1)
    check("merge base", runs[1].addresses[0], 0x8000 + 8 * 128)
    check("merge holes", runs[-1].holes, [0x8000 + 8 * n
                                          for n in range(513, 516)])

    # equal codes are summed
    summed = voxels([7 << 16 | 10, 3 << 16 | 5, 7 << 16 | 11])
    check("voxel count", [(v.code, v.count, v.total, v.mean)
                          for v in summed], [(3, 1, 5, 5), (7, 2, 21, 10)])
    check("voxel word", summed[1].word(),
          7 | 10 << 48 | 2 << 64 | 21 << 88)

    failed = sum(1 for _, ok in checks if not ok)
    print(f"model checks: {len(checks) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    raise SystemExit(0 if self_test() else 1)
