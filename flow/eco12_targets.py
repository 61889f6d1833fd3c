import numpy as np

WORDS = {
    "ola_state": "u_fbank.ola_state",
    "contribution": "u_fbank.contribution",
    "mac_valid": "u_fbank.mac_valid",
    "mac_tag": "u_fbank.mac[3]",          # {kind[1:0], first, last, n[6:0]}
    "state_q": "u_regs.state_q",
    "cmd_addr_q": "u_regs.cmd_addr_q",
    "cmd_mem_q": "u_regs.cmd_mem_q",
    "cmd_write_q": "u_regs.cmd_write_q",
    "cmd_wdata_q": "u_regs.cmd_wdata_q",
}

KIND_OLA = 3
DECODE = 2
STATUS = 0x06
SUM_MAX = 32767
SUM_MIN = -32768


# PATTERNS
# Every pattern picks one class of overlap-add operands. The limit classes
# place the sum exactly on a limit or one or two beyond it, so that a net
# that decides >= where the saturation needs > is told apart.

def overlap_add_operands(rng, count):
    contribution = rng.integers(-2**17, 2**17, count)
    state = rng.integers(-2**31, 2**31, count)
    kind = rng.integers(0, 6, count)

    limit_sums = np.array([SUM_MAX - 1, SUM_MAX, SUM_MAX + 1, SUM_MAX + 2,
                           SUM_MIN + 1, SUM_MIN, SUM_MIN - 1, SUM_MIN - 2])
    near_limit = kind <= 1
    state[near_limit] = rng.choice(limit_sums, count)[near_limit] - contribution[near_limit]

    state_ends = np.array([2**31 - 2, 2**31 - 1, -2**31, -2**31 + 1])
    contribution_ends = np.array([-2**17, -2**17 + 1, -1, 0, 1, 2**17 - 2, 2**17 - 1])
    at_ends = kind == 2
    state[at_ends] = rng.choice(state_ends, count)[at_ends]
    mixed = rng.integers(0, 2, count).astype(bool)
    contribution[at_ends & mixed] = rng.choice(contribution_ends, count)[at_ends & mixed]

    small = kind == 3
    state[small] = rng.integers(-64, 65, count)[small]
    contribution[small] = rng.integers(-64, 65, count)[small]

    near_wrap = kind == 4
    wrap_sums = np.array([2**31 - 1, 2**31, -2**31, -2**31 - 1])
    wrap_state = rng.choice(wrap_sums, count) - contribution
    fits = (wrap_state >= -2**31) & (wrap_state < 2**31)
    state[near_wrap & fits] = wrap_state[near_wrap & fits]
    return state, contribution


def patterns(rng, count):
    state, contribution = overlap_add_operands(rng, count)

    mac_valid = rng.integers(0, 16, count) | np.where(rng.random(count) < 0.75, 8, 0)
    kind = np.where(rng.random(count) < 0.5, KIND_OLA, rng.integers(0, 4, count))
    sample = np.where(rng.random(count) < 0.5, rng.integers(0, 10, count),
                      rng.integers(0, 128, count))
    mac_tag = kind << 9 | rng.integers(0, 4, count) << 7 | sample

    neighbours = np.array([STATUS] + [STATUS ^ (1 << bit) for bit in range(8)])
    address = rng.integers(0, 256, count)
    choice = rng.random(count)
    address = np.where(choice < 0.5, rng.choice(neighbours, count), address)
    address = np.where((choice >= 0.5) & (choice < 0.75), rng.integers(0, 8, count), address)

    return {
        "ola_state": state,
        "contribution": contribution,
        "mac_valid": mac_valid,
        "mac_tag": mac_tag,
        "state_q": np.where(rng.random(count) < 0.5, DECODE, rng.integers(0, 8, count)),
        "cmd_addr_q": address,
        "cmd_mem_q": rng.integers(0, 2, count),
        "cmd_write_q": rng.integers(0, 2, count),
        "cmd_wdata_q": rng.integers(0, 2**32, count),
    }


# FUNCTIONS OF THE REGISTERS

def ola_sum(values):
    return values.signed("ola_state") + values.signed("contribution")


def sum_bit(index):
    return lambda values: (ola_sum(values) >> index) & 1 == 1


def out_strobe(values):
    tag = values.unsigned("mac_tag")
    due = values.bit("mac_valid", 3) & (tag >> 9 == KIND_OLA)
    return due & ((tag & 0x7F) < 8)


def decode(values):
    return (values.unsigned("state_q") == DECODE) & ~values.bit("cmd_mem_q", 0)


def reg_write(values):
    return decode(values) & values.bit("cmd_write_q", 0)


def addr_is(address):
    return lambda values: values.unsigned("cmd_addr_q") == address


def reg_write_at(address):
    return lambda values: reg_write(values) & addr_is(address)(values)


def sum_high(values):
    return ola_sum(values) > SUM_MAX


def sum_low(values):
    return ola_sum(values) < SUM_MIN


TARGETS = {f"sum_bit_{index}": sum_bit(index) for index in range(15, 33)}
TARGETS.update({
    "sum_high": sum_high,
    "sum_low": sum_low,
    "clip": lambda values: sum_high(values) | sum_low(values),
    # Off by one at each limit on purpose. No net should match these.
    "sum_high_inclusive": lambda values: ola_sum(values) >= SUM_MAX,
    "sum_low_inclusive": lambda values: ola_sum(values) <= SUM_MIN,
    "out_strobe": out_strobe,
    "addr_is_status": addr_is(STATUS),
    "decode": decode,
    "reg_write": reg_write,
    "reg_read": lambda values: decode(values) & ~values.bit("cmd_write_q", 0),
    "clear": lambda values: reg_write(values) & addr_is(STATUS)(values)
    & values.bit("cmd_wdata_q", 2),
})
TARGETS.update({f"reg_write_addr_{address}": reg_write_at(address) for address in range(1, 6)})

COVERAGE = {
    "sum == 32767": lambda values: ola_sum(values) == SUM_MAX,
    "sum == 32768": lambda values: ola_sum(values) == SUM_MAX + 1,
    "sum == -32768": lambda values: ola_sum(values) == SUM_MIN,
    "sum == -32769": lambda values: ola_sum(values) == SUM_MIN - 1,
    "sum == 2^31 - 1": lambda values: ola_sum(values) == 2**31 - 1,
    "sum == 2^31": lambda values: ola_sum(values) == 2**31,
    "sum == -2^31": lambda values: ola_sum(values) == -2**31,
    "sum == -2^31 - 1": lambda values: ola_sum(values) == -2**31 - 1,
    "ola_state == 2^31 - 1": lambda values: values.signed("ola_state") == 2**31 - 1,
    "ola_state == -2^31": lambda values: values.signed("ola_state") == -2**31,
    "|sum| < 256": lambda values: np.abs(ola_sum(values)) < 256,
    "out_strobe": out_strobe,
    "cmd_addr_q == 0x06": addr_is(STATUS),
    "cmd_addr_q one bit from 0x06": lambda values: np.isin(
        values.unsigned("cmd_addr_q"), [STATUS ^ (1 << bit) for bit in range(8)]),
    "clear": lambda values: reg_write(values) & addr_is(STATUS)(values)
    & values.bit("cmd_wdata_q", 2),
}
COVERAGE.update({f"state_q == {code}": (lambda code: lambda values:
                 values.unsigned("state_q") == code)(code) for code in range(8)})

# SPECIFICATION FOR PROOFS

VERILOG_WIRES = """
  wire signed [32:0] ola_sum = $signed(ola_state) + $signed(contribution);
  wire decode = state_q == 3'd2 && !cmd_mem_q;
  wire reg_write = decode && cmd_write_q;
"""

TARGET_VERILOG = {f"sum_bit_{index}": f"ola_sum[{index}]" for index in range(15, 33)}
TARGET_VERILOG.update({
    "sum_high": "ola_sum > 33'sd32767",
    "sum_low": "ola_sum < -33'sd32768",
    "clip": "ola_sum > 33'sd32767 || ola_sum < -33'sd32768",
    "sum_high_inclusive": "ola_sum >= 33'sd32767",
    "sum_low_inclusive": "ola_sum <= -33'sd32768",
    "out_strobe": "mac_valid[3] && mac_tag[10:9] == 2'd3 && mac_tag[6:0] < 7'd8",
    "addr_is_status": "cmd_addr_q == 8'h06",
    "decode": "decode",
    "reg_write": "reg_write",
    "reg_read": "decode && !cmd_write_q",
    "clear": "reg_write && cmd_addr_q == 8'h06 && cmd_wdata_q[2]",
})
TARGET_VERILOG.update({f"reg_write_addr_{address}": f"reg_write && cmd_addr_q == 8'd{address}"
                       for address in range(1, 6)})
