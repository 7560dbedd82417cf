import subprocess
import sys
from pathlib import Path

JUDGE = Path(__file__).with_name("fourstate_judge.py")

LOG = """FOURSTATE edges 600 checked 596 reset_acted_ps 3000
CONTROL ev_ready unknown 0 first -1
ERROR: rtl/fse_tile_fifo.sv:86: [Assert] failed
  Time: {time} ps
BENCH PASS
"""


def judge(tmp_path, time):
    log = tmp_path / "run.log"
    log.write_text(LOG.format(time=time))
    return subprocess.run([sys.executable, str(JUDGE), str(log), "1"], capture_output=True, text=True)


def test_assertion_before_reset_is_printed_only(tmp_path):
    result = judge(tmp_path, 2919)
    assert result.returncode == 0, result.stdout
    assert "before it, on unreset state" in result.stdout


def test_assertion_after_reset_fails(tmp_path):
    result = judge(tmp_path, 5000)
    assert result.returncode == 1
    assert "some after reset acted" in result.stdout
