import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_parts.py"

# u.k is a sub-instance; u._1_ feeds r_a alone, u._2_ feeds r_a and r_b, u._3_ feeds the port y
NETLIST = r"""
module small (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R \u._1_ (.A(\u.q_b ), .Y(n1));
  AND2x2_ASAP7_75t_R \u._2_ (.A(a), .B(\u.k_out ), .Y(\u.n2 ));
  INVx1_ASAP7_75t_R \u._3_ (.A(\u.q_a ), .Y(y));
  AND2x2_ASAP7_75t_R \u.k._4_ (.A(a), .B(\u.q_a ), .Y(\u.k_out ));
  AND2x2_ASAP7_75t_R \u._5_ (.A(n1), .B(\u.n2 ), .Y(\u.d_a ));
  DFFHQNx1_ASAP7_75t_R \u.r_a[0]$_DFF_P_ (.CLK(clk), .D(\u.d_a ), .QN(\u.q_a ));
  DFFHQNx1_ASAP7_75t_R \u.r_b$_DFF_P_ (.CLK(clk), .D(\u.n2 ), .QN(\u.q_b ));
  INVx1_ASAP7_75t_R other (.A(a), .Y(\u.spare ));
endmodule
"""

RULES = "kernel\t^k\\.\nfirst\t^r_a[\\[$]\nsecond\t^r_b[\\[$]\noutputs\t^<outputs>$\n"


def run(tmp_path, netlist=NETLIST, rules=RULES, scope="u"):
    (tmp_path / "small.v").write_text(netlist)
    (tmp_path / "rules.txt").write_text(rules)
    result = subprocess.run([sys.executable, SCRIPT, tmp_path / "small.v", "--scope", scope,
                             "--parts", tmp_path / "rules.txt"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def counts(output):
    lines = output.splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith("part"))
    found = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        words = line.rsplit(None, 2)
        found[words[0]] = int(words[1])
    return found


def test_parts_by_name_and_by_load(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert counts(output) == {"kernel": 1, "first": 3, "second": 1, "shared: first + second": 1,
                              "outputs": 1, "total": 7}


def test_instance_table(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert any(line.split()[:3] == ["u", "7", "(6)"] for line in output.splitlines()), output
    assert any(line.split()[:3] == ["k", "1", "(1)"] for line in output.splitlines()), output


def test_register_without_rule(tmp_path):
    code, output = run(tmp_path, rules=RULES.replace("second\t^r_b[\\[$]\n", ""))
    assert code == 1
    assert "1 cells match no rule, such as r_b$_DFF_P_" in output


def test_outputs_without_rule(tmp_path):
    code, output = run(tmp_path, rules=RULES.replace("outputs\t^<outputs>$\n", ""))
    assert code == 1
    assert "reaches <outputs>" in output


def test_unloaded_logic(tmp_path):
    netlist = NETLIST.replace("  wire n1;", "  wire n1;\n  INVx1_ASAP7_75t_R \\u._6_ (.A(a), .Y(\\u.dangling ));")
    code, output = run(tmp_path, netlist=netlist)
    assert code == 1
    assert "reaches <unloaded>" in output


def test_unreadable_statement(tmp_path):
    code, output = run(tmp_path, netlist=NETLIST.replace("  wire n1;", "  wire n1;\n  assign y = a;"))
    assert code == 1
    assert "cannot read 'assign y = a'" in output


def test_unknown_master(tmp_path):
    code, output = run(tmp_path, netlist=NETLIST.replace("INVx1_ASAP7_75t_R other", "INVx9_ASAP7_75t_R other"))
    assert code == 1
    assert "is in no LEF" in output


def test_empty_scope(tmp_path):
    code, output = run(tmp_path, scope="v")
    assert code == 1
    assert "no standard cells under 'v'" in output


def test_sram_macros(tmp_path):
    # both SRAM masters count as macros of their instance, not as its cells
    for master in ("fakeram_256x64", "fakeram7_128x64"):
        netlist = NETLIST.replace("  wire n1;", f"  wire n1;\n  {master} \\u.ram  (.clk(clk));")
        code, output = run(tmp_path, netlist=netlist)
        assert code == 0, output
        assert any(line.split()[:5] == ["u", "7", "(6)", "0.9", "1"] for line in output.splitlines()), output
