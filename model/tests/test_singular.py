import cde_model as model
import synthetic

PASSES = 7
STEP = 0
RADIUS = 0x3000


def same_tributary_count(blocks, seed, second_output):
    samples, symbols = synthetic.mixed_blocks(blocks, seed=seed)
    taps, _, _ = model.lane_batch(samples, PASSES, STEP, RADIUS, 5, second_output=second_output)
    same = 0
    for k in range(blocks):
        x_output, y_output = synthetic.carried_tributary(taps[k], samples[k], symbols[k])
        same += x_output[0] == y_output[0]
    print(f"rule {second_output}: {same} of {blocks} blocks carry one tributary twice")
    return same


def test_outputs_collide_without_second_output_rule():
    assert same_tributary_count(60, 7, second_output=False) >= 20


def test_rule_after_pass_zero_only_leaves_collisions():
    assert same_tributary_count(60, 7, second_output="first") > 0


def test_second_output_rule_separates_tributaries():
    assert same_tributary_count(60, 7, second_output=True) == 0


def test_second_output_rule_separates_tributaries_in_larger_set():
    assert same_tributary_count(200, 8, second_output=True) == 0
