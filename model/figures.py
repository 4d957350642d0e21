from . import ldpc_timing
from .cases import compiled_layers
from .qc_code import code_by_name

BLOCKS = 64


def figure(name, iterations, early_stop=False, spread=None, **options):
    code = code_by_name(name)
    two_slots = ldpc_timing.two_slots_fit(code.degrees())
    layers = compiled_layers(name, two_slots)
    counts = spread or [iterations] * BLOCKS
    jobs = [ldpc_timing.Job(layers, code.columns, code.info_columns, i, early_stop, two_slots,
                            name=name, max_iterations=max(counts) + 1) for i in counts]
    return ldpc_timing.simulate(jobs, **options), two_slots


def main():
    rows = [
        ("ldpc_r12", "interface rules", {}),
        ("ldpc_r12", "no load gap, 4 credits", {"load_gap": False, "load_credits": 4}),
        ("ldpc_r23", "interface rules", {}),
        ("ldpc_r23", "no load gap, 4 credits", {"load_gap": False, "load_credits": 4}),
        ("bg2_shaped", "interface rules", {}),
        ("bg1_shaped", "interface rules", {}),
    ]
    print(f"{BLOCKS} blocks back to back, 8 iterations (10 for the base graph shapes), early stop off")
    print(f"{'code':12} {'slots':5} {'rules':28} {'figure':>7}  waits by rule")
    for name, label, options in rows:
        iterations = 10 if name.startswith("bg") else 8
        result, two_slots = figure(name, iterations, **options)
        waits = " ".join(f"{k}={v}" for k, v in result.waits.items() if v)
        print(f"{name:12} {2 if two_slots else 1:5} {label:28} {result.check_updates_per_lane_cycle:7.3f}  {waits}")
    spread = [4 + (7 * i) % 5 for i in range(BLOCKS)]
    for label, options in (("early stop, interface rules", {}),
                           ("early stop, speculative", {"speculate": True})):
        result, _ = figure("ldpc_r12", 0, early_stop=True, spread=spread, **options)
        print(f"{'ldpc_r12':12} {2:5} {label:28} {result.check_updates_per_lane_cycle:7.3f}  "
              f"(4 to 8 iterations)")
