"""Tests of scripts/spef_merge.py on the small SPEF files in tests/cases.

spef_base.spef stands for the extracted parasitics of release 1.0 (pF, ohm,
name map), spef_estimate.spef for a placement estimate as OpenROAD writes it
(fF, kohm, names written out), spef_estimate_indexed.spef for an estimate
with a name map and one index that the map lacks.
"""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "spef_merge.py"


def merge(changed, base, estimate, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(changed), str(base), str(estimate), str(out)],
                          capture_output=True, text=True)


def sections(text):
    """D_NET name to its lines"""
    result = {}
    current = None
    for line in text.splitlines():
        if line.startswith("*D_NET"):
            current = line.split()[1]
            result[current] = [line]
        elif current is not None:
            result[current].append(line)
            if line.startswith("*END"):
                current = None
    return result


def test_merge_keeps_unchanged_and_takes_estimates(tmp_path):
    out = tmp_path / "merged.spef"
    run = merge(CASES / "spef_changed.txt", CASES / "spef_base.spef", CASES / "spef_estimate.spef", out)
    assert run.returncode == 0, run.stderr
    assert "1 extracted nets kept, 1 changed nets dropped, 2 nets from the estimate" in run.stdout
    nets = sections(out.read_text())
    # The unchanged net keeps its extracted section, index and all
    assert nets["*1"][0] == "*D_NET *1 0.002"
    assert "2 *1:1 *4:A 20" in nets["*1"]
    # The changed net and the new net come from the estimate, in pF and ohm
    assert "*2" not in nets
    assert nets["changed\\[0\\]"][0] == "*D_NET changed\\[0\\] 0.004"
    assert "1 changed\\[0\\]:0 eco_1:A 50" in nets["changed\\[0\\]"]
    assert nets["eco_net_1"][0] == "*D_NET eco_net_1 0.0025"
    assert "1 eco_1:Y eco_net_1:0 13" in nets["eco_net_1"]
    # The estimate of the kept net is not taken a second time
    assert "kept_net" not in nets
    assert len(nets) == 3
    # The header and name map are the base's
    assert "*C_UNIT 1 PF" in out.read_text()


def test_estimate_indices_written_as_names(tmp_path):
    estimate = tmp_path / "estimate.spef"
    estimate.write_text((CASES / "spef_estimate_indexed.spef").read_text().replace("2 *7:0 *9:1 1\n", ""))
    out = tmp_path / "merged.spef"
    run = merge(CASES / "spef_changed.txt", CASES / "spef_base.spef", estimate, out)
    assert run.returncode == 0, run.stderr
    nets = sections(out.read_text())
    assert nets["eco_net_2"][0] == "*D_NET eco_net_2 0.003"
    assert "*I eco_2:Y O *D NAND2x1_ASAP7_75t_R" in nets["eco_net_2"]
    assert "1 eco_2:Y eco_net_2:0 100" in nets["eco_net_2"]


@pytest.mark.parametrize("changed, base, estimate, message", [
    ("spef_changed_missing.txt", "spef_base.spef", "spef_estimate.spef", "have no D_NET in"),
    ("spef_changed.txt", "spef_base.spef", "spef_estimate_indexed.spef", "index *9 is not in the name map"),
    ("spef_changed.txt", "spef_estimate.spef", "spef_estimate.spef", "no name map in"),
    ("spef_changed.txt", "spef_base.spef", "spef_changed.txt", "no *C_UNIT or *R_UNIT"),
])
def test_bad_inputs_fail(tmp_path, changed, base, estimate, message):
    run = merge(CASES / changed, CASES / base, CASES / estimate, tmp_path / "merged.spef")
    assert run.returncode != 0
    assert message in run.stderr


def test_base_without_nets_fails(tmp_path):
    base = tmp_path / "base.spef"
    text = (CASES / "spef_base.spef").read_text()
    base.write_text(text[:text.index("*D_NET")])
    empty = tmp_path / "changed.txt"
    empty.write_text("")
    run = merge(empty, base, CASES / "spef_estimate.spef", tmp_path / "merged.spef")
    assert run.returncode != 0
    assert "no D_NET in" in run.stderr
