// Forced-bit selection for the SRAM models
package sram_model_pkg;

  // keep letters and digits only, so RTL and netlist paths compare alike
  function automatic string squeeze(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text[i];
      if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9")) begin
        result = {result, string'(c)};
      end
    end
    return result;
  endfunction

  // forced bit of this instance if it matches PATH, else -1
  function automatic int matched_bit(input string instance_path, input string request);
    int    bit_index;
    string path;
    string own;
    string wanted;
    string number;
    string part;
    byte   c;
    int    colon;
    int    from;
    int    found;
    bit_index = 0;
    colon = -1;
    for (int i = 0; i < request.len(); i++) begin
      if (request[i] == ":") begin
        colon = i;
      end
    end
    if (colon >= 0) begin
      path = request.substr(0, colon - 1);
      number = request.substr(colon + 1, request.len() - 1);
      bit_index = number.atoi();
    end else begin
      path = request;
    end
    // find each part of PATH in order, so that a netlist's flattened names still match
    own = squeeze(instance_path);
    from = 0;
    part = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == "." || path[i] == "/") begin
        wanted = squeeze(part);
        part = "";
        if (wanted.len() > 0) begin
          found = -1;
          for (int start = from; start + wanted.len() <= own.len(); start++) begin
            if (found < 0 && own.substr(start, start + wanted.len() - 1) == wanted) begin
              found = start;
            end
          end
          if (found < 0) begin
            return -1;
          end
          from = found + wanted.len();
        end
      end else begin
        c = path[i];
        part = {part, string'(c)};
      end
    end
    return from > 0 ? bit_index : -1;
  endfunction

  // forced bit of this instance named by +sram_stuck=PATH[:BIT][,PATH[:BIT]...], else -1
  function automatic int sram_stuck_bit(input string instance_path);
    string request;
    int    start;
    int    bit_index;
    if (!$value$plusargs("sram_stuck=%s", request)) begin
      return -1;
    end
    start = 0;
    for (int i = 0; i <= request.len(); i++) begin
      if (i == request.len() || request[i] == ",") begin
        if (i > start) begin
          bit_index = matched_bit(instance_path, request.substr(start, i - 1));
          if (bit_index >= 0) begin
            return bit_index;
          end
        end
        start = i + 1;
      end
    end
    return -1;
  endfunction

endpackage
