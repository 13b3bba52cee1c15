// Case files of the reference model

string case_dir = "tests/cases";
string case_set = "workload";
int set_batches = 0;
bit hold_bits [MAX_BATCHES];

logic [127:0] x_words   [MAX_BATCHES][256];
logic [127:0] dy_words  [MAX_BATCHES][256];
logic [127:0] y_words   [MAX_BATCHES][256];
logic [127:0] dx_words  [MAX_BATCHES][256];
logic [255:0] w_words   [MAX_BATCHES][4][256];
logic [63:0]  dw2_words [MAX_BATCHES][2048];
logic [63:0]  dw1_words [MAX_BATCHES][2048];

// The top bit of every file buffer is set before reading and cleared by every
// word that $readmemh stores, so a missing or short file is seen.
logic [32:0]  params_file [MAX_BATCHES + 1];
logic [128:0] link_file [256];
logic [256:0] store_file [256];
logic [64:0]  grad_file [2048];

function automatic string case_path(input string name);
  return $sformatf("%s/%s/%s", case_dir, case_set, name);
endfunction

task automatic read_params();
  foreach (params_file[i]) params_file[i] = {1'b1, 32'h0};
  $readmemh(case_path("params.hex"), params_file);
  if (params_file[0][32]) begin
    fatal($sformatf("cannot read %s", case_path("params.hex")));
    return;
  end
  set_batches = int'(params_file[0][31:0]);
  if (set_batches < 1 || set_batches > MAX_BATCHES) begin
    fatal($sformatf("%s gives %0d batches, the bench holds 1 to %0d", case_path("params.hex"), set_batches,
                    MAX_BATCHES));
    set_batches = 0;
    return;
  end
  for (int k = 0; k < set_batches; k++) begin
    if (params_file[k + 1][32]) begin
      fatal($sformatf("%s has no hold bit for batch %0d", case_path("params.hex"), k));
      return;
    end
    hold_bits[k] = params_file[k + 1][0];
  end
endtask

task automatic read_link(input int batch, input string tensor);
  string name;
  name = case_path($sformatf("b%0d_%s.hex", batch, tensor));
  foreach (link_file[i]) link_file[i] = {1'b1, 128'h0};
  $readmemh(name, link_file);
  foreach (link_file[i]) begin
    if (link_file[i][128]) begin
      fatal($sformatf("%s has no word %0d", name, i));
      return;
    end
    if (tensor == "x")
      x_words[batch][i] = link_file[i][127:0];
    else if (tensor == "dy")
      dy_words[batch][i] = link_file[i][127:0];
    else if (tensor == "y")
      y_words[batch][i] = link_file[i][127:0];
    else
      dx_words[batch][i] = link_file[i][127:0];
  end
endtask

task automatic read_store(input int batch, input string tensor, input int store);
  string name;
  name = case_path($sformatf("b%0d_%s.hex", batch, tensor));
  foreach (store_file[i]) store_file[i] = {1'b1, 256'h0};
  $readmemh(name, store_file);
  foreach (store_file[i]) begin
    if (store_file[i][256]) begin
      fatal($sformatf("%s has no word %0d", name, i));
      return;
    end
    w_words[batch][store][i] = store_file[i][255:0];
  end
endtask

task automatic read_gradient(input int batch, input string tensor);
  string name;
  name = case_path($sformatf("b%0d_%s_du%0d.hex", batch, tensor, dot_units));
  foreach (grad_file[i]) grad_file[i] = {1'b1, 64'h0};
  $readmemh(name, grad_file);
  foreach (grad_file[i]) begin
    if (grad_file[i][64]) begin
      fatal($sformatf("%s has no word %0d", name, i));
      return;
    end
    if (tensor == "dw2")
      dw2_words[batch][i] = grad_file[i][63:0];
    else
      dw1_words[batch][i] = grad_file[i][63:0];
  end
endtask

// Stimulus and link results, read before the tile leaves reset
task automatic read_cases();
  read_params();
  for (int k = 0; k < set_batches; k++) begin
    read_link(k, "x");
    read_link(k, "dy");
    read_link(k, "y");
    read_link(k, "dx");
    read_store(k, "w1", 0);
    read_store(k, "w1t", 1);
    read_store(k, "w2", 2);
    read_store(k, "w2t", 3);
  end
endtask

// Gradients, once DOT_UNITS is known from the ID register
task automatic read_gradients();
  for (int k = 0; k < set_batches; k++) begin
    read_gradient(k, "dw2");
    read_gradient(k, "dw1");
  end
endtask
