import cde_model as model
import synthetic

BLOCKS = 60
STEP = 0
RADIUS = 0x3000


def same_tributary_count(second_output):
    samples, symbols = synthetic.mixed_blocks(BLOCKS, seed=7)
    taps, _, _ = model.lane_batch(samples, 7, STEP, RADIUS, 5, second_output=second_output)
    same = 0
    for k in range(BLOCKS):
        x_output, y_output = synthetic.carried_tributary(taps[k], samples[k], symbols[k])
        same += x_output[0] == y_output[0]
    return same


def test_outputs_collide_without_second_output_rule():
    same = same_tributary_count(second_output=False)
    print(f"without the rule {same} of {BLOCKS} blocks carry one tributary twice")
    assert same >= BLOCKS // 3


def test_second_output_rule_separates_tributaries():
    same = same_tributary_count(second_output=True)
    print(f"with the rule {same} of {BLOCKS} blocks carry one tributary twice")
    assert same <= BLOCKS // 20
