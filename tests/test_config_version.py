# ============================================================================
# test_config_version.py - CONFIG version of each release in the model
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import bus, gen_cases  # noqa: E402
from model.scenario import AXI_READ  # noqa: E402


def config_reads(release):
    run = gen_cases.run_registers()
    bus.Bus(run.scenario, release).run()
    return [op for op in run.scenario.axi
            if op.kind == AXI_READ and op.addr == bus.ADDR_CONFIG]


@pytest.mark.parametrize("release, version", [("1.0", 1), ("1.1", 1), ("1.2", 1), ("1.3", 1), ("1.4", 2), ("1.5", 3)])
def test_config_reads_the_version_of_its_release(release, version):
    reads = config_reads(release)
    assert len(reads) == 2
    for op in reads:
        assert op.rdata == 8 | (version << 8)
        assert op.rmask == 0xFF0F


def test_release_without_a_version_fails():
    with pytest.raises(ValueError, match="no CONFIG version for release 1.6"):
        config_reads("1.6")
