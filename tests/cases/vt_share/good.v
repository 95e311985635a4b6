// written by make_cases.py
module aquarius_duc(a, y);
  input a;
  output y;
  NAND2xp33_ASAP7_75t_SL \u_cell.g[0]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_SL \u_cell.g[1]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_SL \u_cell.g[2]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_SL \u_cell.g[3]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_SL \u_cell.g[4]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_SL \u_cell.g[5]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_SL \u_cell.g[6]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[7]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[8]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[9]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[10]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[11]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[12]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[13]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[14]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[15]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[16]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[17]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[18]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[19]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[20]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[21]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[22]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[23]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  NAND2xp33_ASAP7_75t_L \u_cell.g[24]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
  fakeram7_128x64 \u_cell.g[25]$_AND_  (
    .A(a),
    .B(a),
    .Y(y)
  );
endmodule
